# Parasitics of the routed block at the slow and fast corners

set views $::env(VIEWS_DIR)
set top $::env(TOP)
read_db $::env(VIEWS_DB)
source flow/cut_resistance.tcl

set nominal $views/logs/${top}_nominal.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

# The kit's rules hold one nominal model. Sign-off times the slow corner with
# its capacitance 12% higher and the fast corner 12% lower, by the SPEF's
# capacitance unit, and the hand-off SPEF does the same. Resistance stays as
# extracted.
set file [open $nominal]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "views_spef: $nominal does not give its capacitance in PF"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open $views/${top}_$corner.spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $file
  puts "views_spef: $corner corner, capacitance x$scale"
}
