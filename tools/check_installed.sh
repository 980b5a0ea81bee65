#!/bin/bash
# Installed tools of the lcal flow
set -u

# Look up every command that the landing checks call
missing=0
for tool in signoff verilator gatesyn laypnr poppy eqcheck openroad klayout tclsh python3; do
    if command -v "$tool" > /dev/null; then
        echo "tools: $tool at $(command -v "$tool")"
    else
        echo "tools: $tool is missing"
        missing=$((missing + 1))
    fi
done

test $missing -eq 0
