#!/usr/bin/env bash
# The clock and reset bench of tests/clock_sim on the whole routed netlist, in Icarus Verilog
#
# NETLIST names the netlist (the flow's 6_final.v by default) and CLOCK_SIM_NETLIST_OUT the build
# folder, and --selftest requires a FAIL from damaged copies of the netlist. This is a functional
# simulation without SDF. The clock trees have no delay, and every register and latch output
# switches 20 ps after its clock (the cell models of the scan shift check).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/clock_sim_netlist"
out="${CLOCK_SIM_NETLIST_OUT:-$root/build/clock_sim_netlist}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
netlist="${NETLIST:-$root/build/vashka_src/results/asap7/vashka_src/base/6_final.v}"
build_timeout="${BUILD_TIMEOUT:-900}"
run_timeout="${RUN_TIMEOUT:-900}"
start=$SECONDS

# Self-test
# Each damaged netlist must fail with its own message: no netlist at all, clk_q's multiplexer fed
# from clk_h_div, one clk_h register clocked from the clk_f pin, and rst_h_n cut off from its
# synchronizer.
selftest_case() {
  local name=$1 folder="$out/selftest/$1" copy="$out/selftest/$1/netlist.v" expected
  mkdir -p "$folder"
  case "$name" in
    missing_netlist)
      copy="$folder/absent.v"
      expected="not found"
      ;;
    swapped_divider)
      sed '/u_clk_q_mux\.u_cell  (\.A1(/s/clk_q_div/clk_h_div/' "$netlist" > "$copy"
      expected="clk_q rose at edges"
      ;;
    stray_clock_pin)
      sed '/u_rst_h_sync\.sync_stage\[1\]\$_DFF_PN0_  (\.CLK(/s/\.CLK([^)]*)/.CLK(clk_f)/' "$netlist" > "$copy"
      expected="is on no tree"
      ;;
    lone_reset_cut)
      sed "/u_rst_h_sync\.sync_stage\[1\]\$_DFF_PN0_  (/,/;/s/\.D([^)]*)/.D(1'b1)/" "$netlist" > "$copy"
      expected="rst_h_sync_n after two edges is 1, expected 0"
      ;;
  esac
  if [ "$name" != missing_netlist ] && cmp -s "$netlist" "$copy"; then
    echo "the damage did not apply"
    return 1
  fi
  if NETLIST="$copy" CLOCK_SIM_NETLIST_OUT="$folder/run" bash "$0" > "$folder/run.log" 2>&1; then
    echo "passed"
    return 1
  fi
  grep -m 3 -F -e "$expected" "$folder/run.log" || { echo "failed without \"$expected\""; return 1; }
}

if [ "${1:-}" = "--selftest" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL: netlist $netlist not found"
    exit 1
  fi
  rm -rf "$out/selftest"
  failed=0
  for name in missing_netlist swapped_divider stray_clock_pin lone_reset_cut; do
    if result=$(selftest_case "$name"); then
      echo "== $name: FAIL as required"
    else
      echo "== $name: NOT CAUGHT"
      failed=1
    fi
    sed 's/^/   /' <<< "$result"
  done
  echo "self-test time $((SECONDS - start)) s"
  if [ "$failed" -ne 0 ]; then
    echo "FAIL: the self-test let a damaged netlist through"
    exit 1
  fi
  echo "PASS"
  exit 0
fi

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed"
    exit 1
  fi
done
for file in "$netlist" "$root/tests/clock_sim/clock_reset_tb.sv" "$here/netlist_dut.svh" \
    "$root/tests/scan_shift_sim/scan_setup.py" "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeram_256x64.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out"/{netlist.v,cells.v,clock_pins.svh,build.log,clock_reset_tb.vvp,clock_reset_tb.log,clock_alignment.rst}
echo "netlist $netlist"
echo "commit  $(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)"
git -C "$root" status --porcelain -- tests/clock_sim tests/clock_sim_netlist 2> /dev/null \
  | sed 's/^/local change /'

# Work on a copy, because a flow run can rewrite the netlist meanwhile
cp "$netlist" "$out/netlist.v"
echo "netlist md5 $(md5sum < "$out/netlist.v" | cut -d' ' -f1)"

python3 "$root/tests/scan_shift_sim/scan_setup.py" models --netlist "$out/netlist.v" \
  --model-dir "$cells" --output "$out/cells.v" || { echo "FAIL: no cell models"; exit 1; }
python3 "$here/clock_pins.py" --netlist "$out/netlist.v" --output "$out/clock_pins.svh" \
  || { echo "FAIL: the clock trees could not be traced"; exit 1; }

# Icarus reports each ifnone on an edge path of the reset synchronizer flop as "sorry",
# which is harmless because timing is not simulated.
status=0
timeout "$build_timeout" iverilog -g2012 -Wall -Wno-timescale -DNETLIST \
  -I "$here" -I "$out" -o "$out/clock_reset_tb.vvp" -s clock_reset_tb \
  "$out/cells.v" "$out/netlist.v" "$root/sim/fakeregfile_64x64.sv" "$root/sim/fakeram_256x64.sv" \
  "$root/tests/clock_sim/clock_reset_tb.sv" > "$out/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -v 'sorry: ifnone' "$out/build.log" | tail -20 || true
  [ "$status" -eq 124 ] && echo "FAIL: the build timed out after $build_timeout s"
  echo "FAIL: the simulation did not build"
  exit 1
fi
built=$SECONDS

(cd "$out" && timeout "$run_timeout" vvp -n clock_reset_tb.vvp) > "$out/clock_reset_tb.log" 2>&1 \
  || status=$?
grep -v -e '\$finish called at' -e '^VCD info' "$out/clock_reset_tb.log" || true
echo "build $((built - start)) s, simulation $((SECONDS - built)) s"
if [ "$status" -eq 124 ]; then
  echo "FAIL: the simulation timed out after $run_timeout s"
  exit 1
elif [ "$status" -ne 0 ] || ! grep -qx PASS "$out/clock_reset_tb.log"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
