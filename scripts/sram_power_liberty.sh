#!/bin/bash
# SRAM Liberty without power

set -euo pipefail

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
check_only=0
if [ "${1:-}" = "--check" ]; then
  check_only=1
  shift
fi
out_dir=${1:-${BUILD:-build}/power/liberty}
work_dir=${2:-$out_dir/check}
mkdir -p "$out_dir" "$work_dir"

# Strip internal power and leakage
# The kit's SRAM views carry placeholder clock energy and leakage. The sign-off limits add the
# specified power of each SRAM, so these copies must draw nothing or it counts twice.
for memory in fakeram7_64x256 fakeregfile_64x64; do
  if [ $check_only -eq 1 ]; then
    echo "liberty: checking $out_dir/$memory.lib as it stands"
    continue
  fi
  source=$kit/$memory.lib
  if [ ! -s "$source" ]; then
    echo "liberty: FAIL, $source is missing"
    exit 1
  fi
  awk '
    skip == 0 && /^[ \t]*internal_power[ \t]*\([ \t]*\)[ \t]*\{/ {
      skip = 1
      depth = 0
    }
    skip {
      line = $0
      depth += gsub(/\{/, "{", line) - gsub(/\}/, "}", line)
      if (depth <= 0) skip = 0
      next
    }
    /^[ \t]*cell_leakage_power[ \t]*:/ {
      sub(/:.*/, ": 0;")
    }
    { print }' "$source" > "$out_dir/$memory.lib"
  echo "liberty: wrote $out_dir/$memory.lib from $source"
done

# Check the text of each copy
status=0
for memory in fakeram7_64x256 fakeregfile_64x64; do
  copy=$out_dir/$memory.lib
  if [ ! -s "$copy" ]; then
    echo "liberty: FAIL, $copy is missing"
    exit 1
  fi
  groups=$(grep -c 'internal_power' "$copy" || true)
  leakage=$(awk '/cell_leakage_power[ \t]*:/ && $0 !~ /:[ \t]*0(\.0*)?[ \t]*;/' "$copy" | wc -l)
  pins=$(grep -cE '^[ \t]*(pin|bus)\(' "$copy" || true)
  source_pins=$(grep -cE '^[ \t]*(pin|bus)\(' "$kit/$memory.lib" || true)
  echo "liberty: $memory has $groups internal power groups, $leakage nonzero leakage lines, $pins of $source_pins pins and buses"
  if [ "$groups" -ne 0 ] || [ "$leakage" -ne 0 ] || [ "$pins" -ne "$source_pins" ]; then
    status=1
  fi
done

# Measure each copy at full activity
# Every input toggles at the clock rate, so any energy or leakage left would show as power.
netlist=$work_dir/sram_power_check.v
cat > "$netlist" <<'VERILOG'
module sram_power_check (input clk, input ce, input we, input [5:0] addr, input [255:0] wide, input [63:0] narrow,
                         output [255:0] wide_q, output [63:0] narrow_q);
  fakeram7_64x256 u_wide (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wide), .rd_out(wide_q));
  fakeregfile_64x64 u_narrow (.rclk(clk), .wclk(clk), .ren_in(ce), .wen_in(we), .raddr_in(addr), .waddr_in(addr),
                              .wdata_in(narrow), .wmask_in(narrow), .rdata_out(narrow_q));
endmodule
VERILOG
for view in kit checked; do
  lib_dir=$out_dir
  if [ $view = kit ]; then
    lib_dir=$kit
  fi
  cat > "$work_dir/sram_power_$view.tcl" <<TCL
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $netlist
link_design sram_power_check
create_clock -name clk -period 0.909 [get_ports clk]
set_power_activity -input -activity 1.0
report_power -instances [get_cells *] -digits 6
TCL
  sta -no_init -no_splash -exit "$work_dir/sram_power_$view.tcl" > "$work_dir/sram_power_$view.log" 2>&1 \
    || { tail -5 "$work_dir/sram_power_$view.log"; echo "liberty: FAIL, no power from the $view views"; exit 1; }
  for cell in u_wide u_narrow; do
    total=$(awk -v cell=$cell '$NF == cell {print $(NF - 1)}' "$work_dir/sram_power_$view.log")
    echo "liberty: $cell from the $view view draws ${total:-nothing} W at full activity"
    if [ -z "$total" ]; then
      status=1
    elif [ $view = checked ] && ! awk -v power="$total" 'BEGIN {exit !(power + 0 == 0)}'; then
      status=1
    elif [ $view = kit ] && awk -v power="$total" 'BEGIN {exit !(power + 0 == 0)}'; then
      echo "liberty: FAIL, the kit's view shows no power, so the measurement proves nothing"
      status=1
    fi
  done
done

if [ $status -ne 0 ]; then
  echo "liberty: FAIL"
  exit 1
fi
echo "liberty: PASS, the copies hold no internal power and no leakage"
