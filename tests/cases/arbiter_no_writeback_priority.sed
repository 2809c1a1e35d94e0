# Reads are granted on a bank that a write-back holds.
s/^  WRITEBACK_PRIORITY: true;/  WRITEBACK_PRIORITY: false;/
