#!/usr/bin/env bash
# Installed tools

missing=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad ngspice klayout; do
  if command -v "$command" >/dev/null; then
    echo "tools: $command at $(command -v "$command")"
  else
    echo "tools: $command is not installed"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "tools: FLOW_HOME does not hold the asap7 platform"
  missing=1
fi
exit $missing
