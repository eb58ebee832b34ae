#!/bin/bash
# Tool presence check
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null; then
    echo "tools: $tool at $(command -v "$tool")"
  else
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
