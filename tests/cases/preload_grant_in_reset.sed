# Uniform writes are granted while the pipeline is in reset.
s/^  GRANT_IN_RESET: false;/  GRANT_IN_RESET: true;/
