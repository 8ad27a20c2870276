#!/bin/sh
# The tracking unit's admission and write position were rewritten after the RTL freeze for timing.
# This proves the unit equal to the frozen one at each width used, by induction over matched registers.
# The trial admission came later and has no counterpart in the frozen unit, so the candidate is built
# with it switched off (PROVISIONAL = 0), which also keeps a packet out of doubt. The proof covers
# everything but the trial and doubt paths.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
frozen=${TRACK_FROZEN:-69731ac}
work=${TRACK_EQUIV_WORK:-$root/build/tests/track_equiv}
candidate=${TRACK_CANDIDATE:-$root/rtl/igr_track.sv}
rm -rf "$work"
mkdir -p "$work"

git -C "$root" show "$frozen:rtl/igr_track.sv" | sed 's/^module igr_track$/module igr_track_frozen/' > "$work/frozen.sv"
if ! grep -q '^module igr_track_frozen$' "$work/frozen.sv"; then
  echo "FAIL no igr_track in $frozen"
  exit 1
fi

status=0
for pair in "8 32" "4 16" "2 8"; do
  set -- $pair
  width=$1
  depth=$2
  for side in frozen candidate; do
    module=igr_track
    params=".WIDTH($width), .DEPTH($depth), .PROVISIONAL(1'b0)"
    # the drop output became a count of the row's drops, so it is left out of the comparison
    dropport=drops
    # the mark and the cut-back position of a packet dropped in doubt are new ports; with the trial
    # switched off no packet is in doubt
    extra=", .veto(), .veto_row(), .veto_bank(), .back_write(), .back_row(), .back_at()"
    if [ $side = frozen ]; then
      module=igr_track_frozen
      params=".WIDTH($width), .DEPTH($depth)"
      dropport=drop
      extra=""
    fi
    cat > "$work/${side}_$width.sv" <<WRAP
module ${side}_top import igr_pkg::*; (
  input  logic                    clk, rst, enable, dec_fault, done,
  input  logic [$width-1:0]       dec_valid,
  input  logic [$width-1:0][2:0]  dec_kind,
  input  logic [$width-1:0][2:0]  dec_nbytes,
  input  logic [$width-1:0][63:0] dec_data,
  input  logic [3:0]              places,
  output logic [7:0][63:0]        put_data_n,
  output logic [7:0][6:0]         put_flags,
  output logic [7:0]              put_write,
  output logic [7:0][(($depth > 8) ? \$clog2($depth / 8) : 1)-1:0] put_row,
  output logic [\$clog2($depth):0] fifo_wr,
  output logic                    open
);
  $module #($params) u_track (.*, .$dropport()$extra);
endmodule
WRAP
  done
  log=$work/equiv_$width.log
  if yosys -p "
      read_slang -D SYNTHESIS $root/rtl/igr_pkg.sv $work/frozen.sv $candidate $work/frozen_$width.sv $work/candidate_$width.sv --top frozen_top --top candidate_top
      proc
      opt_clean
      opt -fast
      async2sync
      dffunmap
      equiv_make frozen_top candidate_top equiv
      hierarchy -top equiv
      equiv_simple -seq 2
      equiv_induct -seq 2
      equiv_status -assert" > "$log" 2>&1; then
    echo "PASS width $width: $(grep -o '[0-9]* are proven and 0 are unproven' "$log" | tail -1)"
  else
    echo "FAIL width $width (see $log)"
    grep 'Unproven\|ERROR' "$log" | head -5
    status=1
  fi
done
exit $status
