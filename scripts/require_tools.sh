#!/usr/bin/env bash
# ==========================================================================
# require_tools.sh : tools and kit that the build needs
# ==========================================================================
set -u
missing=0

for command in signoff make python3 openroad klayout verilator sha256sum patch; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    missing=1
  fi
done

# Synthesis, layout, simulation and equivalence tools are named in tools/.
for command in $(make -s --no-print-directory tool-commands); do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    missing=1
  fi
done

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "missing ASAP7 platform under FLOW_HOME"
  missing=1
fi

if [ -z "${PYTHON_EXE:-}" ] || ! "$PYTHON_EXE" -c "import klayout.db" 2> /dev/null; then
  echo "missing PYTHON_EXE with the klayout module"
  missing=1
fi

exit $missing
