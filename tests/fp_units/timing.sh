#!/bin/bash
# Stage timing of the arithmetic units at SS

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FP_TIMING_BUILD:-$root/build/arith/timing}
rtl=${FP_UNITS_RTL:-$root/rtl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7/lib/NLDM
units=${FP_TIMING_UNITS:-"smb_fp_mul smb_fp_add smb_fp_exp smb_fp_recip smb_bf16_round"}
period=1250
uncertainty=35
mkdir -p "$build/lib"

# Unpack the SS Liberty files, RVT and LVT
liberty_files=""
for threshold in RVT LVT; do
  for group in AO OA SIMPLE INVBUF; do
    source_file=$(ls "$platform"/asap7sc7p5t_${group}_${threshold}_SS_nldm_2*.lib.gz | head -1)
    target="$build/lib/${group}_${threshold}_SS.lib"
    [ -s "$target" ] || zcat "$source_file" > "$target"
    liberty_files="$liberty_files $target"
  done
  cp -n "$platform/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib" "$build/lib/SEQ_${threshold}_SS.lib"
  liberty_files="$liberty_files $build/lib/SEQ_${threshold}_SS.lib"
done
abc_liberty=""
for file in $liberty_files; do
  case $file in
    *SEQ*) ;;
    *) abc_liberty="$abc_liberty -liberty $file" ;;
  esac
done

# Map with the speed script of the flow. The generic ABC pass of synth and the default
# liberty script both trade depth for area and turn the prefix adders into ripple chains.
helpers="$rtl/smb_pkg.sv $(ls "$rtl"/smb_fp_*.sv | grep -v -E 'smb_fp_(mul|add|exp|recip)\.sv' | tr '\n' ' ')"

printf "%-16s %7s %7s %10s %10s %10s  %s\n" unit cells flops "area um2" "synth ps" "placed ps" "worst stage ends in"
status=0
for unit in $units; do
  work="$build/$unit"
  mkdir -p "$work"

  # Register the inputs, so that the first stage starts at a flop as it does in the design
  ports=$(sed -n '/^module /,/^);/p' "$rtl/$unit.sv" | grep -E '^\s*(input|output)' | grep -v '\bclk\b')
  {
    echo "module ${unit}_timing ("
    echo "  input logic clk,"
    echo "$ports" | sed -E 's/^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*([a-z_]+),?/  \1 logic \2 \3_port,/' | sed '$ s/,$//'
    echo ");"
    echo "$ports" | sed -E 's/^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*([a-z_]+),?/  logic \2 \3_q;/'
    echo "  always_ff @(posedge clk) begin"
    echo "$ports" | grep -E '^\s*input' | sed -E 's/^\s*input\s+logic\s*(\[[^]]*\])?\s*([a-z_]+),?/    \2_q <= \2_port;/'
    echo "  end"
    connections=$(echo "$ports" | sed -E 's/^\s*(input|output)\s+logic\s*(\[[^]]*\])?\s*([a-z_]+),?/.\3(\3_q)/' | paste -sd, -)
    if grep -q '\bclk\b' <(sed -n '/^module /,/^);/p' "$rtl/$unit.sv"); then
      connections=".clk(clk),$connections"
    fi
    echo "  $unit u_unit ($connections);"
    echo "$ports" | grep -E '^\s*output' | sed -E 's/^\s*output\s+logic\s*(\[[^]]*\])?\s*([a-z_]+),?/  always_ff @(posedge clk) \2_port <= \2_q;/'
    echo "endmodule"
  } > "$work/wrapper.sv"

  # Synthesize against the SS libraries
  yosys -q -l "$work/yosys.log" -p "
    read_slang --ignore-assertions $helpers $rtl/$unit.sv $work/wrapper.sv --top ${unit}_timing
    synth -flatten -noabc -top ${unit}_timing
    dfflibmap -liberty $build/lib/SEQ_RVT_SS.lib
    abc -script $flow_home/scripts/abc_speed.script $abc_liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
    opt_clean
    tee -o $work/stat.txt stat $(for file in $liberty_files; do printf -- '-liberty %s ' "$file"; done)
    write_verilog -noattr $work/netlist.v
  " > /dev/null 2>&1 || { echo "$unit: synthesis failed, see $work/yosys.log"; status=1; continue; }

  # Time every register-to-register stage, grouped by the register the stage ends in
  cat > "$work/sta.tcl" <<EOT
foreach file [list $liberty_files] { read_liberty \$file }
read_verilog $work/netlist.v
link_design ${unit}_timing
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty $uncertainty [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set period $period
set uncertainty $uncertainty
source $root/tests/fp_units/stage_report.tcl
EOT
  sta -no_splash -exit "$work/sta.tcl" > "$work/sta.log" 2>&1

  # Place the unit and buffer its high-fanout nets, then time it again with wire parasitics
  cat > "$work/placed.tcl" <<EOT
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $flow_home/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $flow_home/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach file [list $liberty_files] { read_liberty \$file }
read_verilog $work/netlist.v
link_design ${unit}_timing
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty $uncertainty [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $flow_home/platforms/asap7/openRoad/make_tracks.tcl
source $flow_home/platforms/asap7/setRC.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.1
global_placement -skip_io -density 0.6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_fanout 16 [current_design]
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
set period $period
set uncertainty $uncertainty
source $root/tests/fp_units/stage_report.tcl
EOT
  openroad -no_init -threads 4 -exit "$work/placed.tcl" > "$work/placed.log" 2>&1

  synthesized=$(awk '/^WORST/ {print $2}' "$work/sta.log")
  placed=$(awk '/^WORST/ {print $2}' "$work/placed.log")
  if [ -z "$synthesized" ] || [ -z "$placed" ]; then
    echo "$unit: timing failed, see $work/sta.log and $work/placed.log"
    status=1
    continue
  fi
  cells=$(awk '/cells$/ {print $1; exit}' "$work/stat.txt")
  flops=$(grep -E '^\s+[0-9]+.*DFF' "$work/stat.txt" | awk '{sum += $1} END {print sum + 0}')
  area=$(awk '/Chip area/ {print $NF; exit}' "$work/stat.txt")
  register=$(awk '/^WORST/ {print $3}' "$work/sta.log")
  printf "%-16s %7s %7s %10s %10s %10s  %s\n" "$unit" "$cells" "$flops" "$area" "$synthesized" "$placed" "$register"
  grep '^STAGE' "$work/sta.log" > "$work/stages.txt"
  if [ "$synthesized" -gt 1000 ]; then
    status=1
  fi
done
exit $status
