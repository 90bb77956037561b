# rsf_station synthesis (yosys -c)

yosys -import
source flow/common/platform.tcl

set design rsf_station
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit cells and the register file as black boxes
set synth_liberty {}
foreach {vt tag} $vt_tags {
    lappend synth_liberty {*}[kit_liberty ss $vt]
}
lappend synth_liberty {*}$macro_liberty
foreach liberty $synth_liberty {
    read_liberty -overwrite -setattr liberty_cell -lib $liberty
}

# RTL
set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions]
foreach macro $macro_names {
    lappend slang_args --blackboxed-module $macro
}
foreach define $::env(SYNTH_DEFINES) {
    lappend slang_args -D $define
}
foreach directory $::env(SYNTH_INCLUDES) {
    lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $design

# Hierarchy
# Units keep their own modules so that paths and cell counts can be traced
# to them. The clock gate and SRAM wrappers are dissolved into their
# parents, where they are only a cell or three. The log of the coarse steps
# is kept, since the register names below depend on what their memory pass
# widened.
tee -o $report_dir/synth_coarse.log synth -top $design -run :fine
foreach module [tee -q -s result.string select -list-mod =A:liberty_cell %n] {
    if {[regexp {^(rsf_clock_gate|rsf_queue_ram)\M} $module]} continue
    setattr -mod -set keep_hierarchy 1 $module
}
flatten
opt_clean -purge

# Generic optimisation and memories
synth -top $design -run fine:check -noabc
opt -purge

# Registers keep the names of the RTL signals they drive
yosys rename -wire {t:$_*DFF*}

# Register arrays
# synth's memory pass packs neighbouring words of a register array into one
# wide word (opt_mem_widen), so memory_map names the flops after the wide
# words: count, 64 words of 8 bits, comes out as count[0][0..255] and
# count[1][0..255], and count[1][10] holds bit 2 of word 33. The flops are
# given back the names of the RTL words (word w*f + b/width, bit b%width for
# a widening factor f), so that the rtl check can pair them. Mapping the
# arrays word by word instead (memory -nowiden) kept the names, but gave a
# netlist with twice the global-route overflow at placement (station run 14).
set handle [open $report_dir/synth_coarse.log]
set memory_log [read $handle]
close $handle
set renamed 0
foreach {line memory module factor} [regexp -all -inline -line \
    {Widening base width of memory (\S+) in module (\S+) by factor ([0-9]+)} $memory_log] {
    set cells [tee -q -s result.string select -list "$module/c:*"]
    set words {}
    foreach cell $cells {
        set name [string range $cell [string length $module/] end]
        if {![string equal -length [string length "$memory\["] $name "$memory\["]} continue
        if {![regexp {^\[([0-9]+)\]\[([0-9]+)\](\$.*)$} [string range $name [string length $memory] end] -> word bit suffix]} continue
        dict lappend words $word [list $bit $suffix $name]
    }
    if {[dict size $words] == 0} {
        error "synth: no flops found for widened memory $memory in $module"
    }
    set pairs {}
    dict for {word bits} $words {
        set wide_width [llength $bits]
        if {$wide_width % $factor != 0} {
            error "synth: $memory word $word has $wide_width bits, not a multiple of $factor"
        }
        set width [expr {$wide_width / $factor}]
        foreach entry $bits {
            lassign $entry bit suffix name
            set new_word [expr {$word * $factor + $bit / $width}]
            lappend pairs $name "$memory\[$new_word\]\[[expr {$bit % $width}]\]$suffix"
        }
    }
    yosys cd $module
    foreach {old new} $pairs {
        yosys rename $old renamed_register_$renamed
        incr renamed
    }
    set index [expr {$renamed - [llength $pairs] / 2}]
    foreach {old new} $pairs {
        yosys rename renamed_register_$index $new
        incr index
    }
    yosys cd ..
    puts "registers: $memory in $module, widened by $factor, [expr {[llength $pairs] / 2}] flops renamed after the RTL words"
}

# Flops: RVT DFFHQNx1 and its sizes, which SDFHx1 replaces in the scan swap
set register_liberty [lindex [kit_liberty ss $register_vt SEQ] 0]
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $register_liberty {*}$dont_use_args
opt

# Logic on LVT, mapped for delay against the 840 ps period
set abc_liberty {}
foreach liberty [kit_liberty ss $logic_vt {AO INVBUF OA SIMPLE}] {
    lappend abc_liberty -liberty $liberty
}
# ABC takes each output to drive about four gate inputs (3.9 fF)
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $port_driver_cell"
puts $constraint "set_load 3.9"
close $constraint
setundef -zero
abc -D 840 -constr $constraint_file {*}$abc_liberty {*}$dont_use_args
opt_clean -purge

# Ties and clean nets
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
splitnets
opt_clean -purge

# Every cell must be a kit cell or the register file
check -assert -mapped

# Cell counts by module
set stat_liberty {}
foreach liberty $synth_liberty {
    lappend stat_liberty -liberty $liberty
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_liberty -top $design
tee -q -o $report_dir/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
