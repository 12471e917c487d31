#!/usr/bin/env bash
# The slew stage's placement of a split net's new cell (flow/engine/slew_split.tcl), in tclsh, on
# two nets: the net that make signoff 5's slew stage left over the Liberty limit, and a net of the
# kind that the stage was first written for. The check that both nets' half-perimeters stay within
# bound is seen to fail on the stage's former placement, at the far group's centre.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
command -v tclsh >/dev/null || { echo "slew_split: FAIL, no tclsh"; exit 1; }
tclsh "$here/test.tcl" "$root/flow/engine/slew_split.tcl"
