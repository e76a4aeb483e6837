#!/bin/bash
# Copy of a kit SEQ library whose clock gates pass the clock while scan_en is held at 1.
# Each ICG's CLK to GCLK arcs carry the condition "(ENA) + (!ENA * SE)", and OpenSTA
# disables them once SE is a constant 1 (report_disabled_edges: "constant SE=1"), so in
# shift mode every gated clock stops at its gate. Sign-off times without that condition,
# and so must every session that reads the hand-off SDC.
set -euo pipefail
source=$1
target=$2
awk '
  previous ~ /timing_type : combinational_(rise|fall);/ && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$/ { previous = $0; next }
  { print; previous = $0 }
' "$source" > "$target.partial"
removed=$(( $(wc -l < "$source") - $(wc -l < "$target.partial") ))
if [ "$removed" -eq 0 ]; then
  echo "no clock-gate arc condition found in $source" >&2
  exit 1
fi
mv "$target.partial" "$target"
echo "$target: $removed clock-gate arc conditions removed"
