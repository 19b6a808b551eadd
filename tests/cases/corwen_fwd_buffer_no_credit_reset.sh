#!/bin/sh
# ============================================================================
# corwen_fwd_buffer_no_credit_reset.sh : buffer copy without credit counter reset
# ============================================================================

# Writes a copy of the forward buffer in which credit_pending_q keeps no
# reset value. Once the init sweep ends, net_din_credit is then unknown, and
# the four-state reset check must fail on the copy.
set -eu

source=rtl/corwen_fwd_buffer.sv
copy=$1
reset_line="^ *credit_pending_q *<= 7'(LINES);\$"

matches=$(grep -c "$reset_line" "$source" || true)
if [ "$matches" -ne 1 ]; then
    echo "$0: expected one reset of credit_pending_q in $source, found $matches" >&2
    exit 1
fi

mkdir -p "$(dirname "$copy")"
sed "/$reset_line/d" "$source" > "$copy"
