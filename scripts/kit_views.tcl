# LIBERTY
# Reads the kit's cells in every Vt flavor and the two memories at one corner (SS or FF).
# A clock gate held open by SE passes no rising edge in OpenSTA, because the condition on its falling-only
# arc disables the default arc. The condition is removed in a run-time copy of each SEQ library, so that
# flops behind such a gate stay timed.
proc read_kit_liberty {corner work} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty $library_dir/asap7sc7p5t_$name
    }
    set handle [open $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set handle [open $work/asap7sc7p5t_SEQ_${vt}_${corner}.lib w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $work/asap7sc7p5t_SEQ_${vt}_${corner}.lib
  }
  # Typical view only: the SDC derates these.
  read_liberty $library_dir/fakeregfile_128x64.lib
  read_liberty $library_dir/fakeram_256x64.lib
}

# PARASITICS
# A SPEF whose names hold slashes declares the divider |, as the sign-off run writes it. The netlist reader
# keeps those slashes escaped, so such a file is read from a run-time copy with the divider / and every
# slash in a name escaped. Returns the file to read.
proc readable_spef {spef_file work} {
  set handle [open $spef_file]
  set text [read $handle]
  close $handle
  if {![regexp {\n\*DIVIDER \|} $text]} {
    return $spef_file
  }
  set start [lindex [regexp -inline -indices {\n\*(NAME_MAP|PORTS|D_NET)} $text] 0 0]
  set copy_file $work/[file tail [file dirname [file dirname $spef_file]]]_[file tail $spef_file]
  set handle [open $copy_file w]
  puts -nonewline $handle [string map {{*DIVIDER |} {*DIVIDER /}} [string range $text 0 $start-1]]
  puts -nonewline $handle [string map {/ \\/} [string range $text $start end]]
  close $handle
  return $copy_file
}
