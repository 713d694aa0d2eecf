# Writes the run-time simulation models that the project's own Verilator and Icarus runs need into build/sim/models.
# signoff brings its own; these copies never enter the repository.
set out [file join build sim models]
file mkdir $out
set platform [file join $::env(FLOW_HOME) platforms asap7 verilog]

# FAKERAM
# The kit's models OR each write into the old word; a real macro replaces it.
foreach name {fakeram_256x128 fakeram_256x64} {
    set source [open [file join $platform $name.v]]
    set text [read $source]
    close $source
    set count [regsub -all {(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;} $text {\1;} text]
    if {$count != 1} {
        puts stderr "sim_models: write statement of $name not found"
        exit 1
    }
    set target [open [file join $out $name.v] w]
    puts -nonewline $target $text
    close $target
}

# CLOCK GATE
# The kit's cell model is built on primitives with timing wires, which Verilator cannot run.
set target [open [file join $out ICGx1_ASAP7_75t_L.v] w]
puts $target {module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg open_q;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;
  assign GCLK = CLK & open_q;
endmodule}
close $target
