source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count $::env(THREADS)

foreach lib $liberty_files { read_liberty $lib }
read_db $out/$stage_in.odb
