source flow/open.tcl
source flow/top/settings.tcl
set_thread_count $::env(ECO_THREADS)

# Extraction of the ECO's routed database where its rounds left faults for
# sign-off, in a session of its own: the check (flow/top/eco_check.tcl)
# extracts only a database without faults.
read_db $out/5_4_eco.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco.spef
