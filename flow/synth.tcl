# =============================================================================
# synth.tcl : yosys synthesis of fde at the slow corner
# =============================================================================
yosys -import

set top       $::env(TOP)
set out       $::env(SYNTH_NETLIST)
set dont_use  $::env(SYNTH_DONT_USE)
set period_ps $::env(SYNTH_PERIOD_PS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Kit cells that the RTL instantiates (clock gates, clock switches, reset
# synchronizer flops) and the SRAMs are read as black boxes.
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# -----------------------------------------------------------------------------
# Elaboration and generic synthesis
# -----------------------------------------------------------------------------
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Each unit's copy of the synchronized reset (unit_rst_n) is kept, because the
# copies are equal registers that would otherwise be merged into one, which
# then drives the whole strip again.
yosys proc
setattr -set keep 1 c:*unit_rst_n

# -----------------------------------------------------------------------------
# Arithmetic for delay
# -----------------------------------------------------------------------------
# Multipliers with both operands at least SYNTH_BOOTH_WIDTH bits wide are
# Booth encoded; narrower ones stay arrays, where the encoding costs more than
# it saves. Sums of several terms become carry-save trees with a parallel
# prefix adder at the end, and every other carry chain takes the prefix
# network SYNTH_ADDER_MAP from Yosys's own library. Synthesis would otherwise
# build ripple chains at about 37 ps a bit at SS.
set booth_width $::env(SYNTH_BOOTH_WIDTH)
flatten
opt -nodffe -nosdff
wreduce
booth t:\$mul r:A_WIDTH>=$booth_width %i r:B_WIDTH>=$booth_width %i
alumacc
arith_tree -final prefix

# Register arrays become flops here, one word to an address. Left to synth,
# memory_share joins the words of a shift line into wide words, and the flops
# then carry another word's name (line[1][0] holds word 8 of a 16-word line).
memory -nordff -nowiden

# The configuration crossing's transfer index has no reset, so it keeps its
# binary code. Recoded one-hot, its state after power-up has no RTL partner.
setattr -set fsm_encoding {"none"} w:u_ring.u_adc_cross.xfer_index

# No register is merged into a table's read port. Merged, a transform's twiddle
# table reads the next value of its counter, so the counter's start and reset
# logic comes in front of the table within the same cycle.
synth -top $top -flatten -noabc -nordff \
  -extra-map +/choices/$::env(SYNTH_ADDER_MAP).v

# Flops are named after the register they hold, so that the constraints, the
# scan script and the equivalence check find them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------
set dont_args {}
foreach cell $dont_use { lappend dont_args -dont_use $cell }

dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_args
opt -purge

set abc_args {}
foreach lib $::env(SYNTH_LIBS) { lappend abc_args -liberty $lib }
abc -D $period_ps {*}$abc_args {*}$dont_args
opt_clean -purge

# The netlist is flat, so each mapped cell is named after the wires around it.
# The names then start with the unit's instance path (u_fwd.), which the
# floorplan uses to size its zones.
autoname

# -----------------------------------------------------------------------------
# Ties and buffers
# -----------------------------------------------------------------------------
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
setundef -zero
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge

check -assert
tee -o [file rootname $out].stat stat {*}$abc_args

write_verilog -noattr -noexpr -nohex -nodec $out
