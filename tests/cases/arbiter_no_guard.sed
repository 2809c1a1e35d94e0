# The starvation guard never lowers iss_ready.
s/^  GUARD: true;/  GUARD: false;/
