#!/bin/sh
# four-state run of the lane partition and of the top: no control output may be unknown after reset
set -e
cd "$(dirname "$0")/../.."
make --no-print-directory -k -f tools/fourstate.mk fourstate-lane fourstate-top "$@"
echo "fourstate: PASS"
