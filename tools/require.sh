#!/bin/bash
# Fails when a tool of the image that the flow and the checks call is missing.
status=0
for tool in signoff verilator yosys openroad sta gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "required tool $tool is not installed"
    status=1
  fi
done
exit $status
