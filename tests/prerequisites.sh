#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# TOOLS AND KIT
# make signoff runs for over two hours, so whatever a later step needs is checked first.
problems=()
for tool in openroad yosys klayout signoff sta iverilog vvp make; do
  command -v "$tool" > /dev/null || problems+=("tool $tool is not on PATH")
done
pdk=${PDK_ROOT:-}
flow=${FLOW_HOME:-}
[ -n "$pdk" ] && [ -d "$pdk/ihp-sg13g2/libs.ref" ] || problems+=("PDK_ROOT does not hold ihp-sg13g2 (PDK_ROOT='$pdk')")
[ -n "$flow" ] && [ -f "$flow/Makefile" ] && [ -d "$flow/platforms/ihp-sg13g2" ] \
  || problems+=("FLOW_HOME is not an OpenROAD-flow-scripts flow folder with ihp-sg13g2 (FLOW_HOME='$flow')")

# PYTHON MODULES
# pytest and numpy are installed as .ci/run installs them, the klayout module is the kit's.
python=${PYTHON:-python3}
if ! "$python" -c "import pytest, numpy" 2> /dev/null; then
  echo "installing pytest and numpy for $python"
  "$python" -m pip install -q pytest numpy || problems+=("pytest and numpy could not be installed for $python")
fi
"$python" -c "import pytest, numpy" 2> /dev/null || problems+=("$python cannot import pytest and numpy")
layout_python=${PYTHON_EXE:-$python}
"$layout_python" -c "import klayout.db, klayout.lay" 2> /dev/null \
  || problems+=("$layout_python cannot import the klayout module (set PYTHON_EXE)")

if [ ${#problems[@]} -ne 0 ]; then
  printf 'PREREQUISITES MISSING: %s\n' "${problems[@]}" >&2
  exit 1
fi
echo "PREREQUISITES PASS"
