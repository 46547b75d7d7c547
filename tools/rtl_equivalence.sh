#!/bin/bash
set -euo pipefail

# the netlist of the changed RTL against the frozen RTL; with the netlist proved against the changed
# RTL as well, the two RTLs are equal at every output and register that both hold
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/frozen"
git archive "$FROZEN_COMMIT" design.json rtl | tar -x -C "$work/frozen"
RTL_FILES=$(python3 -c "import json,sys; print(' '.join(sys.argv[2] + '/' + f for f in json.load(open(sys.argv[1]))['files']))" \
    "$work/frozen/design.json" "$work/frozen")
export RTL_FILES
tools/eqcheck.sh "$work/proof"
