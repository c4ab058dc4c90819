#!/bin/bash
# Tools the project needs, installed where missing
set -euo pipefail

missing=()
for tool in verilator yosys openroad klayout signoff python3 make; do
    command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "missing tools that no package here provides: ${missing[*]}" >&2
    exit 1
fi

# Debian packages used by the model's self-test and the scripts
packages=()
python3 -c "import numpy" 2>/dev/null || packages+=(python3-numpy)
if [ ${#packages[@]} -gt 0 ]; then
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq "${packages[@]}"
fi

[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/ihp-sg13g2" ] || { echo "PDK_ROOT does not hold ihp-sg13g2" >&2; exit 1; }
[ -n "${FLOW_HOME:-}" ] && [ -d "$FLOW_HOME/platforms/ihp-sg13g2" ] || { echo "FLOW_HOME does not hold the ihp-sg13g2 platform" >&2; exit 1; }
echo "tools present"
