#!/bin/sh
database=${SCAN_DB:-build/flow/base/3_2_scan_stitch.odb}
chain_file=${SCAN_CHAINS:-build/flow/base/srb_scan_chains.txt}
build_dir=${SCAN_BUILD:-build/scan_flush}
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_flush: $1"
  echo "SCAN FLUSH FAIL"
  exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$chain_file" ] || fail "no chain file $chain_file"
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  [ -f "$cell_dir/asap7sc7p5t_$model.v" ] || fail "cell model $model not found under \$FLOW_HOME"
done
mkdir -p $build_dir

# NETLIST
# SCAN_NETLIST takes a netlist that was written before, in place of the database.
if [ -n "$SCAN_NETLIST" ]; then
  netlist=$SCAN_NETLIST
  [ -f "$netlist" ] || fail "no netlist $netlist"
else
  command -v openroad > /dev/null || fail "openroad not found"
  [ -f "$database" ] || fail "no database $database"
  netlist=$build_dir/srb_scan.v
  rm -f $netlist
  openroad -no_init -threads 2 > $build_dir/write_verilog.log 2>&1 <<EOF
read_db $database
write_verilog $netlist
exit
EOF
  [ -s "$netlist" ] || { tail -n 20 $build_dir/write_verilog.log; fail "write_verilog failed"; }
fi

# The LVT and SLVT cells are simulated with the RVT models, which have the
# same function. Taps, fillers and decaps have no signal pins and are dropped.
sed -E -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* .*\(\);$/d' -e 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' \
  $netlist > $build_dir/srb_scan_rvt.v

# CELL MODELS
# The kit's flop and latch models switch their outputs with no delay, so a
# flop that sits a dozen clock buffers deeper than its predecessor in the chain
# takes the value that the predecessor has just stored. Every flop and latch
# output gets 50 ps here, and the clock paths stay at zero delay.
sed -E 's/^([[:space:]]*)buf \((QN?), /\1buf #0.05 (\2, /' $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > $build_dir/asap7sc7p5t_SEQ_delayed.v
delayed=$(grep -c 'buf #0.05' $build_dir/asap7sc7p5t_SEQ_delayed.v)
[ "$delayed" -gt 0 ] || fail "no flop output found in the SEQ cell model"

# CHAIN LENGTHS
plusargs=$(awk '$1 == "chain" { printf "+chain%d_length=%d +chain%d_clock=%s ", $2, $4, $2, $3 }' $chain_file)
chains=$(grep -c '^chain ' $chain_file)
[ "$chains" -eq 16 ] || fail "$chain_file lists $chains chains, not 16"

# SIMULATION
iverilog -g2012 -o $build_dir/srb_scan_flush.vvp -s srb_scan_flush_tb \
  tb/srb_scan_flush_tb.sv $build_dir/srb_scan_rvt.v tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
  $cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v $cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $build_dir/asap7sc7p5t_SEQ_delayed.v > $build_dir/compile.log 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -i error $build_dir/compile.log | head -n 20
  if grep -q "must have a single driver" $build_dir/compile.log; then
    fail "compile failed, an output port has a second driver in the netlist"
  fi
  fail "compile failed"
fi

# Icarus before version 13 leaves the cell models' delayed timing-check nets undriven
if grep -q "will not be driven" $build_dir/compile.log; then
  fail "$(command -v iverilog) does not drive the cell models' delayed nets, Icarus 13 or later is needed"
fi

timeout 300 vvp -n $build_dir/srb_scan_flush.vvp $plusargs > $build_dir/scan_flush.log 2>&1
status=$?
cat $build_dir/scan_flush.log
[ $status -eq 0 ] || fail "simulation stopped with status $status"
passed=$(grep -c '^chain .* PASS$' $build_dir/scan_flush.log)
if [ "$passed" -eq 16 ] && grep -qx "SCAN FLUSH PASS" $build_dir/scan_flush.log; then
  exit 0
fi
grep -qx "SCAN FLUSH FAIL" $build_dir/scan_flush.log || echo "SCAN FLUSH FAIL"
exit 1
