#!/usr/bin/env bash
# Fails unless every tool that the build and CI call is on PATH
absent=()
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad sta yosys; do
  command -v "$tool" > /dev/null || absent+=("$tool")
done
if [ ${#absent[@]} -gt 0 ]; then
  echo "ci: FAIL these tools are not on PATH: ${absent[*]}" >&2
  exit 1
fi
echo "ci: tools present"
