# The dispatch stage reads the slots one cycle early.
s/^  DISPATCH_STAGE: 4;/  DISPATCH_STAGE: 3;/
