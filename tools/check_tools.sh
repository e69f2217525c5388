#!/usr/bin/env bash
# Tool presence
missing=""
for command in gatesyn laypnr poppy eqcheck; do
    command -v "$command" >/dev/null 2>&1 || missing="$missing $command"
done
if [ -n "$missing" ]; then
    echo "tools: missing$missing"
    exit 1
fi
echo "tools: $(gatesyn --version 2>&1 | head -1); $(laypnr -version 2>&1 | head -1); $(poppy --version 2>&1 | head -1); $(eqcheck --version 2>&1 | head -1)"
