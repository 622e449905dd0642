#!/usr/bin/env bash
# prove.sh LEVEL FOLDER COMMAND...
set -uo pipefail

level=$1
folder=$(realpath -e "$2") || exit 5
shift 2

# the prover refuses a working folder reached through a symbolic link
cd "$folder" || exit 5

start=$SECONDS
"$@" > eqcheck.out 2>&1
status=$?
seconds=$((SECONDS - start))

verdict=$(sed -n 's/^.*Verdict: //p' eqcheck.out | tail -n 1)
difference=$(sed -n 's/^.*Found difference for PO: //p' eqcheck.out | head -n 1)
if [ -z "$verdict" ]; then
  verdict="no verdict, exit $status (see $folder/eqcheck.out)"
elif [ -n "$difference" ]; then
  verdict="$verdict, first difference at $difference"
fi
echo "$level equivalence: $verdict [$seconds s]"

# only an exit of 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 refused or not run
exit "$status"
