#!/bin/bash
# Scan shift simulation through every chain of a stitched netlist
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
build=${CHECK_BUILD:-$project/build/checks}/scan_${SCAN_NAME:-${SCAN_TOP:-design}}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

name=scan_shift${SCAN_NAME:+_$SCAN_NAME}

finish() {
  echo "CHECK $name $1 $2"
  [ "$1" = PASS ]
  exit
}

for setting in CHECK_TIMER CHECK_SIMULATE_GATES SCAN_DESIGN SCAN_TOP; do
  if [ -z "${!setting:-}" ]; then
    finish FAIL "$setting is not set"
  fi
done
read -r -a designs <<< "$SCAN_DESIGN"
read -r -a lefs <<< "${SCAN_LEFS:-}"
read -r -a models <<< "${SCAN_MODELS:-}"
for file in "${designs[@]}" "${lefs[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    finish FAIL "missing $file"
  fi
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Chains
# The chains are traced in the netlist from each scan_in port through scan flops, buffers and inverters to
# a scan_out port. ASAP7 scan flops have only QN, so every flop inverts, and so does every inverter on the
# way. The tracer also writes a wrapper that ties the clocks together and every other input low.
cat > "$build/trace.tcl" <<'EOF'
set platform $::env(SCAN_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
set designs $::env(SCAN_DESIGN)
if {[string match *.def [lindex $designs 0]]} {
  read_def [lindex $designs 0]
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_BUILD)/design.v
} else {
  foreach design $designs {
    read_verilog $design
  }
  link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]

proc fail {message} {
  puts "TRACE FAIL $message"
  exit 1
}

# The scan flops and scan_out ports that a net leads to, through buffers and inverters
proc next_stage {net} {
  set found {}
  set queue [list [list $net 0]]
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [list port $port $inverted]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set cell [[[$pin getInst] getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list flop [$pin getInst] $inverted]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell -> kind]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
          }
        }
      }
    }
  }
  return $found
}

set lengths {}
set inversions {}
set outputs {}
set spare_flops 0
set order_file [open $::env(SCAN_BUILD)/chain_list.txt w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set length 0
  set inverted 0
  set visited {}
  while 1 {
    set found [next_stage $net]
    if {[llength $found] != 1} {
      fail "chain $chain after $length flops reaches [llength $found] scan inputs or ports from net [$net getName]"
    }
    lassign [lindex $found 0] kind object through
    set inverted [expr {$inverted ^ $through}]
    if {$kind eq "port"} break
    if {[dict exists $visited [$object getName]]} {
      fail "chain $chain loops at [$object getName]"
    }
    dict set visited [$object getName] 1
    incr length
    puts $order_file "$chain $length [$object getName]"
    if {[string match *spare_*_flop_* [$object getName]]} {
      incr spare_flops
    }
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      set inverted [expr {!$inverted}]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $chain ends at the unconnected output of [$object getName]"
    }
  }
  if {![regexp {^scan_out\[(\d+)\]$} [$object getName] -> index]} {
    fail "chain $chain ends at port [$object getName]"
  }
  lappend lengths $length
  lappend inversions $inverted
  lappend outputs $index
  puts "chain $chain: $length flops, [expr {$inverted ? "inverted" : "plain"}], to scan_out\[$index\]"
}
if {![llength $lengths]} {
  fail "no scan_in ports"
}
if {[lsort -integer -unique $outputs] ne [lsort -integer $outputs]} {
  fail "chains share scan_out ports"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained [tcl::mathop::+ {*}$lengths]
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are on no chain"
}
close $order_file

# Spare flops of the islands, where a layout has them
puts "spare flops: $spare_flops on the chains"
if {[info exists ::env(SCAN_SPARE_FLOPS)] && $::env(SCAN_SPARE_FLOPS) ne "" && $spare_flops != $::env(SCAN_SPARE_FLOPS)} {
  fail "$spare_flops spare flops on the chains, $::env(SCAN_SPARE_FLOPS) expected"
}

# Package and wrapper
set clocks $::env(SCAN_CLOCKS)
set connections {}
set ports {}
foreach port [$block getBTerms] {
  dict set ports [regsub {\[\d+\]$} [$port getName] ""] [$port getIoType]
}
dict for {port direction} $ports {
  if {$port in $clocks} {
    lappend connections "    .$port\(clock)"
  } elseif {$port in {scan_en test_mode}} {
    lappend connections "    .$port\($port)"
  } elseif {$port eq "scan_in"} {
    lappend connections "    .scan_in(scan_in)"
  } elseif {$port eq "scan_out"} {
    lappend connections "    .scan_out(chain_out)"
  } elseif {$direction eq "INPUT"} {
    lappend connections "    .$port\('0)"
  }
}
set chains [llength $lengths]
set file [open $::env(SCAN_BUILD)/scan_chains.sv w]
puts $file "// Scan chains of $::env(SCAN_TOP), traced from its netlist by scripts/scan_shift.sh"
puts $file "package scan_chains_pkg;"
puts $file "  localparam int CHAINS = $chains;"
puts $file "  localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $file "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "  localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
puts $file "endpackage"
puts $file ""
puts $file "module scan_dut import scan_chains_pkg::*; ("
puts $file "  input  logic clock,"
puts $file "  input  logic scan_en,"
puts $file "  input  logic test_mode,"
puts $file "  input  logic \[CHAINS-1:0\] scan_in,"
puts $file "  output logic \[CHAINS-1:0\] scan_out"
puts $file ");"
puts $file "  logic \[CHAINS-1:0\] chain_out;"
puts $file "  $::env(SCAN_TOP) dut ("
puts $file [join $connections ",\n"]
puts $file "  );"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file "  assign scan_out\[$chain\] = chain_out\[[lindex $outputs $chain]\];"
}
puts $file "endmodule"
close $file
puts "TRACE PASS $chains chains"
EOF

SCAN_PLATFORM=$platform SCAN_BUILD=$build SCAN_LEFS="${lefs[*]}" SCAN_CLOCKS=${SCAN_CLOCKS:-clk} \
  $CHECK_TIMER "$build/trace.tcl" > "$build/trace.log" 2>&1
grep -E '^(chain|TRACE)' "$build/trace.log" | head -40
grep -E '^spare' "$build/trace.log"
if ! grep -q '^TRACE PASS' "$build/trace.log"; then
  finish FAIL "$(grep '^TRACE FAIL' "$build/trace.log" | cut -c12- | head -1), log $build/trace.log"
fi
longest=$(sed -n 's/.*LONGEST = \([0-9]*\);/\1/p' "$build/scan_chains.sv")
chains=$(sed -n 's/.*CHAINS = \([0-9]*\);/\1/p' "$build/scan_chains.sv")

# Cell models
# The kit has simulation models of its RVT cells only. The other flavours are logically the same, so the
# netlist that is simulated names the RVT cell in their place, and cells without pins are left out.
if [[ ${designs[0]} == *.def ]]; then
  designs=("$build/design.v")
fi
# Each level's netlist is called final.v, so the copies are numbered.
netlists=()
for design in "${designs[@]}"; do
  netlist=$build/netlist${#netlists[@]}.sim.v
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e '/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);/d' \
    "$design" > "$netlist"
  netlists+=("$netlist")
done
cells=$platform/verilog/stdcell
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  models+=("$cells/asap7sc7p5t_$group.v")
done
printf '%s\n' "${models[@]}" "${netlists[@]}" "$build/scan_chains.sv" "$project/tests/scan/scan_shift_tb.sv" \
  > "$build/files.f"

# Simulation
command=${CHECK_SIMULATE_GATES//\{top\}/scan_shift_tb}
command=${command//\{files\}/$build/files.f}
(cd "$build" && timeout 1800 $command) > "$build/sim.log" 2>&1
status=$?

grep '^SCAN ' "$build/sim.log" | head -25
verdict=$(grep -E '^SCAN (PASS|FAIL) ' "$build/sim.log" | tail -1)
if [ "$status" = 124 ]; then
  finish FAIL "timed out, log $build/sim.log"
elif [ -z "$verdict" ]; then
  finish FAIL "no result from the simulation (exit $status), log $build/sim.log"
elif [[ $verdict == "SCAN FAIL"* ]]; then
  finish FAIL "$(sed -n 's/.*failed=\([0-9]*\).*/\1/p' <<< "$verdict") of $chains chains wrong, longest $longest flops"
elif [ "$status" != 0 ]; then
  finish FAIL "simulation ended with errors (exit $status), log $build/sim.log"
fi
finish PASS "$chains chains, longest $longest flops"
