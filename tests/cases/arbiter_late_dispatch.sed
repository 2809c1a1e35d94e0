# The dispatch stage reads the slots one cycle late.
s/^  DISPATCH_STAGE: 4;/  DISPATCH_STAGE: 5;/
