# Follow the wait of the oldest instruction instead of slot ownership.
s/^  FOLLOW_SLOTS: true;/  FOLLOW_SLOTS: false;/
s/^  FOLLOW_WAIT: false;/  FOLLOW_WAIT: true;/
