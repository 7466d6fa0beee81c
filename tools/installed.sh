#!/usr/bin/env bash
# Tools that the build needs from the machine
set -u
status=0
for command in gatesyn laypnr poppy eqcheck openroad verilator klayout signoff; do
    if command -v "$command" > /dev/null; then
        echo "tools: $command found"
    else
        echo "tools: $command is not installed"
        status=1
    fi
done
exit $status
