#!/bin/bash
# the tools that the checks of every landing call, all part of the machine's image
set -euo pipefail
missing=0
for tool in signoff verilator yosys openroad gatesyn laypnr eqcheck poppy sha256sum; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
