set proof_dir $::env(PROOF_DIR)
set rotators $::env(PROOF_ROTATORS)
set common_files $::env(PROOF_FILES)

proc fail {message} {
    yosys log "FAIL mutant_proof: $message"
    exit 1
}

# GATED CLOCKS AS LOAD ENABLES
# The kit's gate latches its enable while the clock is low, so a flop behind it loads exactly when
# the enable or the test enable was high before the edge. Both copies get the same rewrite, so the
# proof sees one clock.
proc gates_to_enables {source target} {
    set handle [open $source]
    set text [read $handle]
    close $handle

    set pattern {clock_gate\s+(\w+)\s*\(\s*\.clk\s*\((\w+)\),\s*\.enable\s*\(([^;]*)\),\s*\.test_enable\s*\((\w+)\),\s*\.gated_clk\s*\((\w+)\)\s*\);}
    set gates [regexp -all -inline $pattern $text]
    foreach {whole instance clock enable test_enable gated} $gates {
        set text [string map [list $whole "wire ${gated}_load = ($enable) || $test_enable;"] $text]
        set flops [regsub -all "always_ff @\\(posedge $gated\\)" $text "always_ff @(posedge $clock) if (${gated}_load)" text]
        if {$flops == 0} {
            fail "no register behind $instance in [file tail $source]"
        }
    }
    if {[regexp {clock_gate\s+\w+\s*\(} $text]} {
        fail "a clock gate in [file tail $source] is not in the expected form"
    }

    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
    return [expr {[llength $gates] / 6}]
}

# ROWS MASKED BY THEIR LIVE FLAGS
# The content of a row whose live flag is clear is never used, so the rows are compared masked.
proc add_masked_rows {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set masked {
  (* keep *) logic [ROWS-1:0][255:0] masked_parity;

  for (genvar i = 0; i < ROWS; i++) begin : g_masked
    assign masked_parity[i] = parity[i] & {256{live[i]}};
  end

endmodule}
    set last [string last "endmodule" $text]
    if {$last < 0} {
        fail "no endmodule in [file tail $file]"
    }
    set text "[string range $text 0 [expr {$last - 1}]]$masked[string range $text [expr {$last + 9}] end]"
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# ONE SIDE
# The base-matrix store leaves the design, and its read word becomes an input shared by both sides,
# which only adds behaviour.
proc read_side {side encoder_file} {
    file mkdir $::proof_dir/$side
    set files {}
    set gates 0
    foreach source [concat $::common_files [list $encoder_file]] {
        set target $::proof_dir/$side/[file tail $source]
        incr gates [gates_to_enables $source $target]
        lappend files $target
    }
    add_masked_rows $::proof_dir/$side/[file tail $encoder_file]
    yosys log "mutant_proof: $side reads [llength $files] files, $gates clock gates made load enables"

    yosys design -reset
    yosys read_verilog -sv -lib $::proof_dir/store_box.v
    yosys read_slang --top ldpc_encoder -G ROTATORS=$::rotators {*}$files
    yosys hierarchy -top ldpc_encoder
    yosys proc
    yosys flatten
    yosys select -assert-count 1 t:fakeregfile_128x64
    yosys expose -input w:read_data
    yosys delete t:fakeregfile_128x64
    yosys opt_clean
    yosys select -assert-none t:\$dlatch t:\$adlatch t:\$mem* t:ICG*
    yosys rename ldpc_encoder $side
    yosys design -stash $side
}

set handle [open $proof_dir/store_box.v w]
puts $handle "module fakeregfile_128x64 (input wclk, input \[6:0\] waddr_in, input wen_in, input \[63:0\] wdata_in,"
puts $handle "    input \[63:0\] wmask_in, input rclk, input \[6:0\] raddr_in, input ren_in, output \[63:0\] rdata_out);"
puts $handle "endmodule"
close $handle

read_side gold $::env(PROOF_GOLD)
read_side gate $::env(PROOF_GATE)

# MATCHING
# Every signal of the parity rows is left out, and the masked rows take their place.
yosys design -reset
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys select -write $proof_dir/unmatched.txt gold/w:*u_row.* gold/w:parity
set handle [open $proof_dir/unmatched.txt]
set unmatched {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^gold/(.+)$} $line -> name]} {
        lappend unmatched $name
    }
}
close $handle
if {![llength $unmatched]} {
    fail "no parity-row signal found to leave out"
}
set handle [open $proof_dir/blacklist.txt w]
puts $handle [join $unmatched "\n"]
close $handle
yosys log "mutant_proof: [llength $unmatched] parity-row signals left out of the matching"

yosys equiv_make -blacklist $proof_dir/blacklist.txt gold gate equiv
yosys hierarchy -top equiv
yosys select -assert-min 1 equiv/w:masked_parity

# PROOF
# Logic that is the same on both sides is merged first, to shorten the proof.
yosys equiv_struct
yosys equiv_simple
yosys equiv_induct -seq 1
yosys tee -o $proof_dir/status.txt equiv_status
set handle [open $proof_dir/status.txt]
set status [read $handle]
close $handle
if {![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $status -> proven unproven]} {
    fail "no summary in the equivalence status"
}
if {$unproven != 0 || $proven == 0} {
    fail "$unproven of [expr {$proven + $unproven}] equivalence points unproven"
}
yosys log "PASS mutant_proof: $proven of $proven equivalence points proven by one step of induction, ROTATORS = $rotators"
