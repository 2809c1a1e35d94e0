#!/bin/sh
# Irwell-OPC: run an ECO route again while its router stops on pins without access point
# Usage: eco_retry.sh LIST TRIES COMMAND...
# The ECO stage writes the nets of such pins (DRT-1231) to LIST and stops, and its next run tears those nets up
# before it routes. This runs COMMAND up to TRIES times, and again only when LIST grew, so any other failure, or a
# stop that names no new net, fails at once. With ECO_RETRY_LOG set to the stage's log, a copy of it is kept after each
# failed attempt as LOG.attemptN, because the next attempt writes the log anew.
list=$1
tries=$2
shift 2
case $tries in
    ''|*[!0-9]*) echo "eco_retry: TRIES must be a number, not '$tries'" >&2; exit 2 ;;
esac
attempt=1
while :; do
    before=$(cat "$list" 2>/dev/null | wc -l)
    "$@" && exit 0
    after=$(cat "$list" 2>/dev/null | wc -l)
    if [ -n "${ECO_RETRY_LOG:-}" ] && [ -f "$ECO_RETRY_LOG" ]; then
        cp "$ECO_RETRY_LOG" "$ECO_RETRY_LOG.attempt$attempt"
    fi
    if [ "$after" -le "$before" ]; then
        echo "eco_retry: attempt $attempt failed without naming a new net in $list" >&2
        exit 1
    fi
    if [ "$attempt" -ge "$tries" ]; then
        echo "eco_retry: attempt $attempt of $tries failed; $after nets listed in $list" >&2
        exit 1
    fi
    echo "eco_retry: attempt $attempt stopped on pins without access point; $after nets listed, routing again"
    attempt=$((attempt + 1))
done
