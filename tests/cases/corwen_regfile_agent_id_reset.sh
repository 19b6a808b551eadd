#!/bin/sh
# ============================================================================
# corwen_regfile_agent_id_reset.sh : register file copy, AGENT_ID resets to 1
# ============================================================================

# Writes a copy of the register file in which AGENT_ID resets to 1 instead
# of 0. The register map run must fail on that field at power-on.
set -eu

source=rtl/corwen_regfile.sv
copy=$1
reset_line="^ *agent_id_q *<= '0;\$"

matches=$(grep -c "$reset_line" "$source" || true)
if [ "$matches" -ne 1 ]; then
    echo "$0: expected one reset of agent_id_q in $source, found $matches" >&2
    exit 1
fi

mkdir -p "$(dirname "$copy")"
sed "s/$reset_line/      agent_id_q          <= 7'd1;/" "$source" > "$copy"
