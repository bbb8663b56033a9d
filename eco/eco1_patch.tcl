# ECO 1 patch logic synthesis

yosys -import
set patch_dir $::env(ECO_PATCH_DIR)
set rtl_dir $::env(ECO_RTL)

# Read the patch and the spacing check of the patched RTL
read_slang [file join [file dirname [info script]] eco1_patch.sv] $rtl_dir/link_spacing_check.sv --top eco1_patch
hierarchy -top eco1_patch
synth -top eco1_patch -flatten

# Name each flip-flop after its register
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map to the cells that the flow allows, flip-flops as the flow maps them
dfflibmap -dont_use *DFFHQx4* -dont_use *ASYNC* -dont_use DFFL* -liberty $patch_dir/SEQ_LVT_SS_nldm_220123.lib
opt
set liberty_args {}
foreach name {SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120} {
  lappend liberty_args -liberty $patch_dir/$name.lib
}
abc {*}$liberty_args -dont_use *x1p* -dont_use *xp*
splitnets
opt_clean -purge

# Write the patch for the insertion script
tee -o $patch_dir/stat.txt stat
write_verilog -noattr $patch_dir/eco1_patch.v
write_json $patch_dir/eco1_patch.json
