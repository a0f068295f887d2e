set liberty $::env(SCAN_LIBERTY)
yosys read_liberty -lib $liberty
yosys read_verilog -sv {*}$::env(CASE_RTL)
yosys hierarchy -top scan_case_top
yosys proc
yosys flatten -separator /
yosys synth -top scan_case_top

# flops keep the names of their registers, as in the block's synthesis
yosys rename -wire t:\$_*DFF*
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty
yosys opt_clean
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys setundef -zero
yosys opt_clean
yosys write_verilog -noattr -noexpr $::env(CASE_NETLIST)
