#!/bin/sh
# usage: run.sh tile NETLIST
#        run.sh top NETLIST TILE_NETLIST
# shift simulation at 25 MHz through every chain of a final netlist, with
# cells modelled from the kit's Liberty
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-}
netlist=${2:-}
tile_netlist=${3:-}
out=${SCAN_BUILD:-$root/build/scan/$level}
mkdir -p "$out"
[ -f "$netlist" ] || { echo "SCAN FAIL no netlist $netlist"; exit 1; }

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { echo "SCAN FAIL cell models (see $out/cells.log)"; exit 1; }

case $level in
  tile)
    chains=8
    dut='djt_tile dut (.clk(clk), .rst_n(1'"'"'b1), .test_mode(1'"'"'b1), .scan_en(1'"'"'b1), .scan_in(scan_in), .scan_out(scan_out), .tile_id(3'"'"'d0), .cell_in(256'"'"'d0), .slot_in(2'"'"'d3), .tower_out(), .flags_out(), .nbr_w_in(46'"'"'d0), .nbr_e_in(46'"'"'d0), .nbr_w_out(), .nbr_e_out(), .cfg_req_in(49'"'"'d0), .cfg_req_out(), .cfg_rsp_in(35'"'"'d0), .cfg_rsp_out());'
    extra=""
    ;;
  top)
    [ -f "$tile_netlist" ] || { echo "SCAN FAIL no tile netlist $tile_netlist"; exit 1; }
    chains=16
    # both clocks run at the shift period in phase, as the chip drives them in test
    dut='edinara_djt dut (.clk(clk), .axi_clk(clk), .rst_n(1'"'"'b1), .axi_rst_n(1'"'"'b1), .test_mode(1'"'"'b1), .scan_en(1'"'"'b1), .scan_in(scan_in), .scan_out(scan_out), .cell_data(1536'"'"'d0), .cell_frame(1'"'"'b0), .trig_word(), .trig_valid(), .ro_data(), .ro_valid(), .ro_last(), .ro_error(), .ro_busy(), .ro_ready(1'"'"'b0), .l1a(1'"'"'b0), .s_axi_awvalid(1'"'"'b0), .s_axi_awready(), .s_axi_awaddr(16'"'"'d0), .s_axi_wvalid(1'"'"'b0), .s_axi_wready(), .s_axi_wdata(32'"'"'d0), .s_axi_wstrb(4'"'"'d0), .s_axi_bvalid(), .s_axi_bready(1'"'"'b0), .s_axi_bresp(), .s_axi_arvalid(1'"'"'b0), .s_axi_arready(), .s_axi_araddr(16'"'"'d0), .s_axi_rvalid(), .s_axi_rready(1'"'"'b0), .s_axi_rdata(), .s_axi_rresp());'
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    extra="$tile_netlist -DFUNCTIONAL -I$sram $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    ;;
  *)
    echo "SCAN FAIL unknown level $level"
    exit 1
    ;;
esac

# chains traced through the netlist
python3 "$root/tests/scan/chains.py" "$level" "$netlist" $tile_netlist > "$out/chains.txt" 2>&1
status=$?
sed -n 's/^problem: /SCAN FAIL netlist: /p' "$out/chains.txt"
flops=$(sed -n 's/^flops //p' "$out/chains.txt")
lengths=$(sed -n 's/^lengths //p' "$out/chains.txt")
inverted=$(sed -n 's/^inverted //p' "$out/chains.txt")
[ -n "$lengths" ] || { echo "SCAN FAIL chains not traced (see $out/chains.txt)"; exit 1; }

# Lengths are searched up to twice the longest traced chain, so that a
# chain joined to another is still measured, and each is compared over at
# least 1,000 cycles.
widest=$(echo "$lengths" | tr -d "'{}" | tr ',' '\n' | sort -n | tail -n 1)
[ "$widest" -ge $((flops / chains)) ] || widest=$((flops / chains))
longest=$((2 * widest + 100))

# Verilator has no X, so every flop, latch and undriven net starts at a
# random value instead, and a flushed bit that depends on one mismatches.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module djt_scan_tb -Mdir "$out/obj" -o scan_tb \
  +define+SCAN_LONGEST=$longest +define+SCAN_CHAINS=$chains +define+SCAN_FLOPS=$flops \
  "+define+SCAN_LENGTHS=$lengths" "+define+SCAN_INVERTED=$inverted" "+define+SCAN_DUT=$dut" \
  "$out/cells.v" "$root/tests/scan/sg13g2_slgcp_1.v" $extra "$netlist" "$root/tests/scan/djt_scan_tb.sv" \
  > "$out/build.log" 2>&1 || { echo "SCAN FAIL build (see $out/build.log)"; exit 1; }

# two draws of the random start state
for seed in 1 2; do
  echo "SCAN start state $seed"
  timeout 300 "$out/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$out/run_$seed.log" 2>&1 \
    || { echo "SCAN FAIL simulation stopped (see $out/run_$seed.log)"; status=1; }
  grep "^SCAN" "$out/run_$seed.log"
  grep -q "^SCAN PASS" "$out/run_$seed.log" || status=1
done

if [ $status -ne 0 ]; then
  echo "SCAN FAIL $level"
  exit 1
fi
echo "SCAN PASS $level"
