#!/usr/bin/env bash
# The commands that the project's build and checks call; exits 1 if any is missing
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout ngspice python3 make sha256sum g++; do
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
exit $missing
