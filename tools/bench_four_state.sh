#!/usr/bin/env bash
# Four-state simulator hook: FILES TOP SEED DUT RANDOM PLUSARGS...
files="$1"; top="$2"; seed="$3"; dut="$4"; random="$5"; shift 5
extra=()
if [ "$random" = 1 ]; then
  extra=(--two-state="random:$seed" --two-state-module "$dut")
fi
exec poppy sim -f "$files" --top "$top" --seed "$seed" "${extra[@]}" "$@"
