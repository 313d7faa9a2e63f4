# Cell count of rake_top without its partitions: yosys -c tests/unit/top/cell_count.tcl
yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sources [concat [glob rtl/common/*.sv] [glob rtl/top/*.sv] [glob rtl/finger/*.sv]]

read_liberty -lib $liberty
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $memories/${macro}_slow_1p08V_125C.lib
}
read_slang --ignore-assertions --blackboxed-module rake_finger {*}$sources
hierarchy -top rake_top
synth -top rake_top -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty -D 8477
opt_clean -purge
tee -o build/top_rtl/cell_count.txt stat -liberty $liberty
