set kind $::env(ACCURACY_KIND)
set corner $::env(ACCURACY_CORNER)
set mode $::env(ACCURACY_MODE)
set views $::env(ACCURACY_VIEWS)
set session "$kind $mode $corner"
set start [clock seconds]

# LIBERTY
set stdcell [dict create slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C \
  fast sg13g2_stdcell_fast_1p32V_m40C]
set sram [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
if {![dict exists $stdcell $corner] || $mode ni {func shift} || $kind ni {abstract flat flat_views_sdc}} {
  puts "ACCURACY FAIL $session: kind, corner or mode unknown"
  exit 1
}
read_liberty $::env(ACCURACY_STDCELL_DIR)/[dict get $stdcell $corner].lib
if {$kind eq "abstract"} {
  read_liberty $views/btrx_part/btrx_part_$corner.lib
} else {
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(ACCURACY_KIT_VIEWS)/${macro}_[dict get $sram $corner].lib
  }
}

# DESIGN
# The abstract session times the top as its sign-off does, through the partitions' Liberty
# views and the top's view SDC. The flat ones link the partition's netlist into every u_partN.
# flat reads the flow's SDC as the project's flat timing does, which picks its port reference
# pins among the partitions' registers too. flat_views_sdc reads the top's view SDC instead,
# so that only the abstraction differs from the abstract session.
read_verilog $views/btrx_top/btrx_top.v
if {$kind ne "abstract"} {
  read_verilog $views/btrx_part/btrx_part.v
}
link_design btrx_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == btrx_part" u_part*] {get_full_name $cell}]]

read_spef $views/btrx_top/btrx_top_$corner.spef
if {$kind ne "abstract"} {
  foreach partition $partitions {
    read_spef -path $partition $views/btrx_part/btrx_part_$corner.spef
  }
}
if {$kind eq "flat"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $::env(ACCURACY_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $views/btrx_top/btrx_top_${mode}_$corner.sdc
}

# WORST SLACK
foreach {check side} {setup max hold min} {
  puts [format "ACCURACY %s %s %s all - %s %.6f" $kind $mode $corner $check [worst_slack -$side]]
}

# PORT PATHS
# Paths through each partition's data pins, clock pins and pins held by case analysis aside.
# Into a partition the abstract ends at its pin and the flat session at a register inside.
foreach partition $partitions {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells $partition] -filter "direction == $direction"] {
      set name [get_name $pin]
      if {[string match clk_* $name] || $name in {scan_en scan_mode}} continue
      lappend pins $pin
    }
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts [format "ACCURACY %s %s %s %s %s %s none" $kind $mode $corner $partition $direction $check]
        continue
      }
      set slack [get_property $path slack]
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      puts [format "ACCURACY %s %s %s %s %s %s %.6f %s %s" $kind $mode $corner $partition $direction $check \
        $slack $from $to]
    }
  }
}
puts "accuracy $session: [expr {[clock seconds] - $start}] s"
