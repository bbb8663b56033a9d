# ECO 2 patch logic synthesis

yosys -import
set patch_dir $::env(ECO_PATCH_DIR)
set source [file join [file dirname [info script]] eco2_patch.sv]

# Write a library of the spare kinds alone
set spare_kinds {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set spare_lib [file join $patch_dir spare_kinds.lib]
set header ""
set cells {}
foreach name {SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120} {
  set handle [open [file join $patch_dir $name.lib]]
  set text [read $handle]
  close $handle
  if {$header eq ""} {
    set header [string range $text 0 [expr {[string first "  cell (" $text] - 1}]]
  }
  foreach kind $spare_kinds {
    set at [string first "cell ($kind)" $text]
    if {$at < 0} {
      continue
    }
    set depth 0
    for {set end [string first "\{" $text $at]} {$end < [string length $text]} {incr end} {
      set char [string index $text $end]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}" && [incr depth -1] == 0} {
        break
      }
    }
    lappend cells [string range $text $at $end]
  }
}
if {[llength $cells] != [llength $spare_kinds]} {
  error "eco: found [llength $cells] of the [llength $spare_kinds] spare kinds in the libraries"
}
set handle [open $spare_lib w]
puts $handle $header
foreach cell $cells {
  puts $handle "  $cell"
}
puts $handle "\}"
close $handle

# Prove the mapped patch against its function
read_liberty -ignore_miss_func $spare_lib
read_slang $source --top eco2_function --top eco2_patch
proc_clean
yosys proc
flatten eco2_patch
opt_clean
equiv_make eco2_function eco2_patch equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
puts "eco: the mapped patch equals its function"

# Map the registers onto DFFHQNx1, which the insertion takes onto the spare
# scan flip-flops, and fold their output inverters into QN
design -reset
read_liberty -lib $spare_lib
read_slang $source --top eco2_patch
hierarchy -top eco2_patch
yosys proc
opt_clean
simplemap
yosys rename -wire -suffix _reg t:\$_DFF_P_
dfflibmap -dont_use *DFFHQNx2* -dont_use *DFFHQNx3* -dont_use *DFFHQx4* -dont_use *ASYNC* -dont_use DFFL* \
  -liberty $patch_dir/SEQ_LVT_SS_nldm_220123.lib
opt
opt_clean -purge

# Stop on any cell outside the spare kinds
set pattern [list t:*]
foreach kind [concat DFFHQNx1_ASAP7_75t_L $spare_kinds] {
  lappend pattern t:$kind
}
select -assert-none {*}$pattern {*}[lrepeat [llength $spare_kinds] %u] %d
splitnets

# Write the patch for the insertion script
tee -o $patch_dir/stat.txt stat
write_verilog -noattr $patch_dir/eco2_patch.v
write_json $patch_dir/eco2_patch.json
