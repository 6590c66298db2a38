#!/bin/bash
# Tools that CI needs on PATH: the team's four and the open timing tool
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "CI: $tool is not installed" >&2
    status=1
  fi
done
exit $status
