#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: tests/coupling_bad_inputs.sh [work_dir]"
[ $# -le 1 ] || { echo "$usage" >&2; exit 2; }

work=${1:-build/coupling_bad_inputs}
mkdir -p "$work"
work=$(realpath "$work")
openroad=${OPENROAD:-openroad}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
missed=0

# the check given an input must exit with the status and print the line expected
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local got=$?
  if [ "$got" -eq "$status" ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "caught $name (exit $got): $(grep -E "$pattern" "$work/$name.log" | head -1)"
  else
    echo "MISSED $name: exit $got, expected $status and a line matching /$pattern/ in $work/$name.log"
    missed=$((missed + 1))
  fi
}

# two register pairs, one on each clock, whose data nets run 40 um side by
# side on M6 at LINK_Y (the mac_clk wire lies at 5.024 um)
# 5.088 is the next track (32 nm apart), 5.152 two tracks (96 nm), 5.216
# three tracks (160 nm, beyond the two pitches of 128 nm).
write_design() {
  local name=$1 link_y=$2 routed=$3
  local mac_wire="" link_wire=""
  if [ "$routed" = 1 ]; then
    mac_wire="+ ROUTED M6 ( 5000 5024 ) ( 55000 * )"
    link_wire="+ ROUTED M6 ( 10000 $link_y ) ( 50000 * )"
  fi
  cat > "$work/$name.def" <<EOF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 4 ;
- mac_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
- mac_second SDFHx1_ASAP7_75t_R + PLACED ( 56000 2160 ) N ;
- link_first SDFHx1_ASAP7_75t_R + PLACED ( 2000 8100 ) N ;
- link_second SDFHx1_ASAP7_75t_R + PLACED ( 56000 8100 ) N ;
END COMPONENTS
PINS 6 ;
- mac_clk + NET mac_clk + DIRECTION INPUT + USE CLOCK ;
- link_clk + NET link_clk + DIRECTION INPUT + USE CLOCK ;
- mac_in_0 + NET mac_in_0 + DIRECTION INPUT + USE SIGNAL ;
- mac_out_0 + NET mac_out_0 + DIRECTION OUTPUT + USE SIGNAL ;
- link_in + NET link_in + DIRECTION INPUT + USE SIGNAL ;
- link_out + NET link_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- mac_clk ( PIN mac_clk ) ( mac_first CLK ) ( mac_second CLK ) + USE CLOCK ;
- link_clk ( PIN link_clk ) ( link_first CLK ) ( link_second CLK ) + USE CLOCK ;
- mac_in_0 ( PIN mac_in_0 ) ( mac_first D ) ;
- mac_data ( mac_first QN ) ( mac_second D ) $mac_wire ;
- mac_out_0 ( mac_second QN ) ( PIN mac_out_0 ) ;
- link_in ( PIN link_in ) ( link_first D ) ;
- link_data ( link_first QN ) ( link_second D ) $link_wire ;
- link_out ( link_second QN ) ( PIN link_out ) ;
END NETS
END DESIGN
EOF
  cat > "$work/$name.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $work/$name.def
write_db $work/$name.odb
EOF
  "$openroad" -no_splash -exit "$work/$name.tcl" > "$work/$name.build.log" 2>&1
}

check() {
  "$openroad" -python -no_splash scripts/clock_coupling.py "$@"
}

write_design next_track 5088 1
write_design second_track 5152 1
write_design third_track 5216 1
write_design unrouted 5088 0

expect next_track 1 '^FAIL mac_clk beside link_clk: 2 nets over 29 um, worst 40.0 um' check "$work/next_track.odb"
expect second_track 1 '^FAIL mac_clk beside link_clk: 2 nets over 29 um, worst 40.0 um' check "$work/second_track.odb"
expect zero_limit 1 '^FAIL mac_clk beside link_clk: 2 nets over 0 um' check "$work/third_track.odb" --limit 0 --pitches 3
expect third_track 0 '^PASS mac_clk beside link_clk: worst net 0.0 um' check "$work/third_track.odb"
expect unrouted 2 '^UNMEASURED mac_clk beside link_clk: no routed wire' check "$work/unrouted.odb"
expect missing 2 '^UNMEASURED mac_clk beside link_clk: cannot read' check "$work/missing.odb"

if [ "$missed" -ne 0 ]; then
  echo "coupling check: $missed bad inputs missed"
  exit 1
fi
echo "coupling check: every bad input caught"
