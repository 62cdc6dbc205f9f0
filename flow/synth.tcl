yosys -import

set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# DESIGN SOURCES
set design [exec python3 -c {
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"])
print(" ".join(design["files"]))
print(" ".join("+incdir+" + path for path in design.get("inc") or []))
print(" ".join("-D" + name for name in design.get("defines") or []))
} $::env(DESIGN_JSON)]
lassign [split $design "\n"] top files includes defines

# CELLS AND MACROS AS BLACK BOXES
read_liberty -lib $stdcell_lib
foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$includes {*}$defines {*}$files
hierarchy -check -top $top

# GENERIC SYNTHESIS
# The steps of Yosys's synth script, changed so that every flop of the RTL stays a flop of its own under its RTL
# name, which the register-by-register comparison with the RTL needs (run r1). Opt and wreduce never merge flops
# that have no initial value (-keepdc), memories are mapped word by word (-nowiden), and state machines keep their
# encoding, since the fsm pass is left out.
yosys proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean

# Booth multipliers and Kogge-Stone carry chains keep the multiply and accumulate stages inside one clk period.
booth
alumacc
share
opt -keepdc
memory -nomap -nowiden
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
abc
opt -fast -keepdc
opt -purge -keepdc

# Flops with a constant input go, as in plain synth.
opt_dff
opt_clean

# Flops take the names of the registers they hold.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS AND LOGIC
# Clock gates come only from the RTL's wrappers. The other cells are those the platform keeps out of synthesis.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# ABC maps for delay against the core clock period, with the area recovery script that met timing on this kit.
set period_ps [expr {int($::env(CLOCK_PERIOD_NS) * 1000)}]
abc -liberty $stdcell_lib {*}$dont_use_args -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
setundef -zero
splitnets
opt_clean -purge

# CONSTANTS AND FEED-THROUGHS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
