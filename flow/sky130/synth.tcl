# Kettering-SKC sky130 reference synthesis, run with yosys -c
yosys -import

set root [file normalize [file join [file dirname [info script]] .. ..]]
set out $root/build/sky130
file mkdir $out

# Cells and macros
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set row_bank_lib $sram_lib_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set kernel_bank_lib $sram_lib_dir/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib $cell_lib
read_liberty -lib $row_bank_lib
read_liberty -lib $kernel_bank_lib

# RTL with the sky130 wrappers
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top skc \
  {*}[lsort [glob $root/rtl/sky130/*.sv]] {*}[lsort [glob $root/rtl/*.sv]]
setattr -unset init
hierarchy -check -top skc

# Lane modules stay whole until the cells are mapped. ABC then maps each
# multiplier on its own, which gave 1.5 ns of core slack where the flat
# design gave -0.6, and the two lanes keep their own pipeline registers.
setattr -mod -set keep_hierarchy 1 *skc_row_select* *skc_spectral_mac* *skc_crossbar* *skc_spatial_mac*
# The kernel banks' readback copies too, which merging would fold into the
# banks' read registers.
setattr -mod -set keep_hierarchy 1 *skc_kernel_copy*

# Generic synthesis
synth -top skc -flatten -noabc
yosys rename -wire
opt -purge

# Flops
# Enable flops are left out so that every enable goes through ABC as a mux
# select and gets buffered there. As a flop pin it stays one unbuffered net
# (the row start pulse reaches 256 flops).
dfflibmap -liberty $cell_lib -dont_use *edfx* -dont_use *probe* -dont_use *lpflow*
opt
setundef -zero

# Logic
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $file "set_load 0.005"
close $file
# The mapping step gets no delay target. With one, ABC recovered area up to
# its own estimate and rebuilt the 32-bit forward-difference adds as ripple
# chains of maj3 cells (16 ns). Sizing and buffering still work to 9.52 ns.
abc -D 9520 -liberty $cell_lib -constr $constraints \
  -dont_use *probe* -dont_use *lpflow* -dont_use *dly* \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,{D},-c;dnsize,{D},-c;stime,-p}

# Flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# Netlist and cell count
tee -o $out/synth_check.txt check -assert
tee -o $out/synth_stat.txt stat -liberty $cell_lib -liberty $row_bank_lib -liberty $kernel_bank_lib
write_verilog -noattr -noexpr -nohex -nodec $out/skc.v
