# Parasitics of the routed database for the ECO stage, extracted in a session of their own.
# Extraction rewrites the wires that it reads and drops the router's patches (the final
# stage writes its database before extraction for that reason). On the routed bank of
# 12c7c11, an ECO session that extracted and then routed 114 touched nets found 1,635,716
# violations in the router's first iteration and 2,090 nets with pins off their wires,
# where a routing pass over the same database, unextracted, found 499 at 30% of that
# iteration. flow/lib/eco.tcl therefore opens the routed database anew and reads this SPEF.
# Nets are renamed apart first, as flow/lib/eco.tcl does, so that the names agree.

source flow/lib/open.tcl
source flow/lib/names.tcl
read_db $out_dir/5_route.odb
rename_nets_apart [ord::get_db_block]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_eco_before.spef
