# Usage: tclsh scripts/scan_flush.tcl WORK_DIR ODB CHAIN_REPORT CELL_MODELS
# Shifts patterns through every chain of the database's netlist and compares the scan outputs and the state
# of each flop with the chain order that the stitch recorded.
lassign $argv work odb_file chain_file cell_models
file mkdir $work

proc fail {message} {
    puts "scan_flush: FAIL $message"
    exit 1
}

foreach {what file} [list database $odb_file "chain report" $chain_file "cell models" $cell_models] {
    if {![file exists $file]} {
        fail "$what $file is missing"
    }
}

# CHAIN ORDER
# The stitch wrote each chain's flops from scan_in to scan_out.
set chains {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) clock (\w+) length (\d+) scan_out (inverted|true)$} $line -> chain clock length polarity]} {
        if {$chain != [llength $chains]} {
            fail "chain $chain is out of sequence in $chain_file"
        }
        if {($length % 2 == 1) != ($polarity eq "inverted")} {
            fail "chain $chain of $length flops is reported with scan_out $polarity"
        }
        lappend chains [dict create clock $clock length $length flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains]} {
        set current [lindex $chains end]
        dict lappend current flops $name
        lset chains end $current
    } elseif {$line ne ""} {
        fail "unparsed line in $chain_file: $line"
    }
}
close $handle
if {[llength $chains] != 9} {
    fail "$chain_file holds [llength $chains] chains, not 9"
}
set longest 0
set chain 0
foreach entry $chains {
    set expected_clock [expr {$chain == 8 ? "ring_clk" : "clk"}]
    if {[dict get $entry clock] ne $expected_clock} {
        fail "chain $chain is on [dict get $entry clock], not $expected_clock"
    }
    if {[llength [dict get $entry flops]] != [dict get $entry length] || [dict get $entry length] == 0} {
        fail "chain $chain lists [llength [dict get $entry flops]] flops for a length of [dict get $entry length]"
    }
    set longest [expr {max($longest, [dict get $entry length])}]
    incr chain
}

# STREAMS
# Every chain gets its own random stream, shifted in for twice the longest chain. The flops are read after
# eight successive shifts once every chain is full, and again at the end. Two swapped neighbours hold the
# expected values whenever their two bits are equal, so one reading would miss half of such swaps.
set shifts [expr {2 * $longest + 8}]
set readings {}
for {set shift [expr {$longest + 1}]} {$shift <= $longest + 8} {incr shift} {
    lappend readings $shift
}
lappend readings $shifts

expr {srand(17)}
set streams {}
foreach entry $chains {
    set bits ""
    for {set shift 0} {$shift <= $shifts} {incr shift} {
        append bits [expr {int(rand() * 2)}]
    }
    lappend streams $bits
}

proc verilog_name {name} {
    return "\\[string map {\\\[ \[ \\\] \]} $name] "
}

# TESTBENCHES
# The chains are simulated in four groups at once, each on a netlist that holds only its own flops, because
# the clock events of the flops take most of the run.
set groups {{0 1} {2 3} {4 5} {6 7 8}}

proc write_testbench {file group} {
    global chains streams shifts readings
    set tb [open $file w]
    puts $tb "`timescale 1ns/1ps
module scan_flush_tb;
  localparam real PERIOD = 10.0;
  localparam int SHIFTS = $shifts;

  // Both clocks fall a half period after the start, so every shift is a falling edge and then a rising one.
  logic clk = 1'b1;
  always #(PERIOD / 2) clk = ~clk;

  logic \[8:0\] scan_in = '0;
  wire \[8:0\] scan_out;

  dsc dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .ring_clk_in(clk),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_clk_out(),
    .ring_out_valid(),
    .ring_out_data(),
    .fill_in_valid(1'b0),
    .fill_in_tag(20'd0),
    .fill_in_beat(3'd0),
    .fill_in_data(128'd0),
    .fill_out_valid(),
    .fill_out_tag(),
    .fill_out_beat(),
    .fill_out_data(),
    .req_valid(),
    .req_ready(1'b0),
    .req_addr(),
    .vox_valid(),
    .vox_ready(1'b0),
    .vox_data(),
    .scan_en(1'b1),
    .scan_en_ring(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
"
    foreach chain $group {
        set entry [lindex $chains $chain]
        puts $tb "  // CHAIN $chain"
        puts $tb "  localparam logic \[SHIFTS:0\] STREAM_$chain = [expr {$shifts + 1}]'b[string reverse [lindex $streams $chain]];"
        puts $tb "  logic \[SHIFTS:0\] observed_$chain;"
        puts $tb "  logic \[[dict get $entry length]:1\] state_$chain;"
        puts $tb ""
        puts $tb "  task read_chain_$chain;"
        set position 0
        foreach name [dict get $entry flops] {
            incr position
            puts $tb "    state_$chain\[$position\] = dut.[verilog_name $name].QN;"
        }
        puts $tb "  endtask"
        puts $tb ""
    }

    puts $tb "  // SHIFT
  initial begin
    #(PERIOD / 4);
    for (int shift = 0; shift <= SHIFTS; shift++) begin"
    foreach chain $group {
        puts $tb "      observed_$chain\[shift\] = scan_out\[$chain\];"
    }
    puts $tb "      if ([join [lmap shift $readings {expr {"shift == $shift"}}] { || }]) begin"
    foreach chain $group {
        puts $tb "        read_chain_$chain;"
        puts $tb "        \$display(\"scan_flush: state $chain %0d %b\", shift, state_$chain);"
    }
    puts $tb "      end"
    foreach chain $group {
        puts $tb "      scan_in\[$chain\] = STREAM_$chain\[shift\];"
    }
    puts $tb "      #(PERIOD);
    end"
    foreach chain $group {
        puts $tb "    \$display(\"scan_flush: observed $chain %b\", observed_$chain);"
    }
    puts $tb "    \$finish;
  end

endmodule"
    close $tb
}

# RUNS
# Each group writes its netlist, compiles and shifts in a pipeline of its own. Group 0 also lists the scan
# flops of the whole database.
set models {}
foreach macro {fakeram_256x64 fakeram7_128x64} {
    if {![file exists tb/models/$macro.sv]} {
        fail "macro model tb/models/$macro.sv is missing"
    }
    lappend models tb/models/$macro.sv
}
set flop_file $work/scan_flops.txt
file delete $flop_file
set started [clock milliseconds]
set runs {}
set index 0
foreach group $groups {
    set folder $work/group_$index
    file delete -force $folder
    file mkdir $folder
    write_testbench $folder/scan_flush_tb.sv $group
    set keep [open $folder/keep.txt w]
    foreach chain $group {
        puts $keep [join [dict get [lindex $chains $chain] flops] "\n"]
    }
    close $keep

    set environment "SCAN_ODB=$odb_file SCAN_KEEP=$folder/keep.txt SCAN_NETLIST=$folder/dsc.v"
    if {$index == 0} {
        append environment " SCAN_FLOPS=$flop_file"
    }
    set steps [list \
        "env $environment openroad -no_init -no_splash -exit -threads 1 scripts/scan_netlist.tcl > $folder/netlist.log 2>&1" \
        "iverilog -g2012 -s scan_flush_tb -o $folder/scan_flush.vvp $folder/scan_flush_tb.sv $folder/dsc.v $models $cell_models > $folder/compile.log 2>&1" \
        "timeout 900 vvp -n $folder/scan_flush.vvp > $folder/run.log 2>&1"]
    lappend runs [list $folder [open |[list sh -c [join $steps " && "]] r]]
    incr index
}

set outputs {}
foreach run $runs {
    lassign $run folder channel
    read $channel
    set failed [catch {close $channel}]
    set netlist_output ""
    if {[file exists $folder/netlist.log]} {
        set handle [open $folder/netlist.log]
        set netlist_output [read $handle]
        close $handle
    }
    if {![regexp -line {^scan_netlist: (.*)$} $netlist_output -> kept] || ![file exists $folder/dsc.v]} {
        fail "openroad wrote no netlist (see $folder/netlist.log)"
    }
    puts "scan_flush: [file tail $folder]: $kept"

    # Any message from iverilog stops the check.
    set handle [open $folder/compile.log]
    set compile_output [string trim [read $handle]]
    close $handle
    if {$compile_output ne ""} {
        puts [join [lrange [split $compile_output "\n"] 0 20] "\n"]
        fail "iverilog did not compile [file tail $folder] cleanly (see $folder/compile.log)"
    }
    if {$failed} {
        fail "the run of [file tail $folder] stopped (see $folder/run.log)"
    }
    set handle [open $folder/run.log]
    append outputs [read $handle]
    close $handle
}
set finished [clock milliseconds]

# DATABASE FLOPS
# Every scan flop of the database must be in the report once, and nothing else.
set listed [dict create]
set chain 0
foreach entry $chains {
    foreach name [dict get $entry flops] {
        if {[dict exists $listed $name]} {
            fail "$name stands twice in $chain_file"
        }
        dict set listed $name $chain
    }
    incr chain
}
if {![file exists $flop_file]} {
    fail "openroad wrote no list of scan flops"
}
set handle [open $flop_file]
set database_flops [dict create]
foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^(\S+) (\S+)$} $line -> master name]} {
        fail "unparsed line in $flop_file: $line"
    }
    dict set database_flops $name $master
    if {![dict exists $listed $name]} {
        fail "scan flop $name of the database is in no chain of $chain_file"
    }
}
close $handle
dict for {name chain} $listed {
    if {![dict exists $database_flops $name]} {
        fail "$name of chain $chain is no scan flop of the database"
    }
}
puts "scan_flush: [dict size $database_flops] scan flops in [llength $chains] chains, the longest of $longest"

# EXPECTED AGES
# Each shift drives scan_in a quarter period after a rising edge, and the flops are read at the same point.
# There a flop holds the bit driven a number of shifts ago (its age), inverted once for each flop up to it.
# A flop on the same edge as the one before it adds a shift, and so does a falling-edge flop after a
# rising-edge one, but a rising-edge flop takes its falling-edge neighbour's bit in the same shift.
set ages {}
foreach entry $chains {
    set chain_ages {}
    set age 0
    set previous ""
    foreach name [dict get $entry flops] {
        set edge [expr {[string match SDFL* [dict get $database_flops $name]] ? "falling" : "rising"}]
        if {$previous ne "falling" || $edge ne "rising"} {
            incr age
        }
        lappend chain_ages $age
        set previous $edge
    }
    lappend ages $chain_ages
}

# READINGS
set states [dict create]
set observed [dict create]
foreach line [split $outputs "\n"] {
    if {$line eq "" || [string match "*: \$finish called at *" $line]} {
        continue
    } elseif {[regexp {^scan_flush: state (\d+) (\d+) ([01xz]+)$} $line -> chain shift bits]} {
        dict set states $chain $shift [string reverse $bits]
    } elseif {[regexp {^scan_flush: observed (\d+) ([01xz]+)$} $line -> chain bits]} {
        dict set observed $chain [string reverse $bits]
    } else {
        fail "unexpected line from the run: [string range $line 0 200]"
    }
}

# COMPARISON
proc invert {bits} {
    return [string map {0 1 1 0} $bits]
}

set failures 0
set chain 0
foreach entry $chains {
    set length [dict get $entry length]
    set chain_ages [lindex $ages $chain]
    set stream [lindex $streams $chain]
    set names [dict get $entry flops]

    # Flop states
    set wrong 0
    foreach shift $readings {
        if {![dict exists $states $chain $shift] || [string length [dict get $states $chain $shift]] != $length} {
            fail "no reading of chain $chain after $shift shifts"
        }
        set bits [dict get $states $chain $shift]
        for {set index 0} {$index < $length} {incr index} {
            set expected [expr {[string index $stream [expr {$shift - [lindex $chain_ages $index]}]] ^ (($index + 1) % 2)}]
            if {[string index $bits $index] ne $expected} {
                incr wrong
                if {$wrong <= 5} {
                    puts "scan_flush: MISMATCH chain $chain position [expr {$index + 1}] after $shift shifts holds\
                        [string index $bits $index], not $expected ([lindex $names $index])"
                }
            }
        }
    }

    # Scan output
    # After a shift the output shows the last flop's state, so it repeats the stream at the last flop's age.
    if {![dict exists $observed $chain] || [string length [dict get $observed $chain]] != $shifts + 1} {
        fail "no scan_out record of chain $chain"
    }
    set output_bits [dict get $observed $chain]
    set delay [lindex $chain_ages end]
    set expected [string range $stream 0 [expr {$shifts - $delay}]]
    if {$length % 2} {
        set expected [invert $expected]
    }
    set seen [string range $output_bits $delay end]
    set output_wrong 0
    for {set index 0} {$index < [string length $seen]} {incr index} {
        if {[string index $seen $index] ne [string index $expected $index]} {
            incr output_wrong
        }
    }
    puts "scan_flush: chain $chain, $length flops on [dict get $entry clock], delay $delay shifts:\
        $wrong wrong states in [llength $readings] readings, $output_wrong of [string length $seen] scan_out bits wrong"
    if {$output_wrong} {
        set match ""
        for {set lag 1} {$lag <= $shifts - 16 && $match eq ""} {incr lag} {
            set seen [string range $output_bits $lag end]
            set sent [string range $stream 0 [expr {$shifts - $lag}]]
            if {$seen eq $sent} {
                set match "$lag shifts, true"
            } elseif {$seen eq [invert $sent]} {
                set match "$lag shifts, inverted"
            }
        }
        if {$match ne ""} {
            puts "scan_flush: chain $chain scan_out follows scan_in at $match, not at $delay shifts"
        } else {
            puts "scan_flush: chain $chain scan_out follows scan_in at no delay"
        }
    }
    incr failures [expr {$wrong + $output_wrong}]
    incr chain
}

puts [format "scan_flush: %d shifts, netlists, compile and runs took %.1f s" $shifts [expr {($finished - $started) / 1000.0}]]
if {$failures} {
    fail "$failures wrong flop states or scan_out bits"
}
puts "scan_flush: PASS"
