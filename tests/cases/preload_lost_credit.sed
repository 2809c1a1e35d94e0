# The credit logic holds back one entry.
s/^  CREDIT_LIMIT: DEPTH;/  CREDIT_LIMIT: DEPTH - 1;/
