# vtx_top ECO 1 parasitics of the patched database, in a session of its own because extraction drops the
# router's patches from the database it reads
source flow/top/setup.tcl
source flow/common/extraction.tcl

read_db build/vtx_top_eco1/2_patch.odb
extract_routed build/vtx_top_eco1/2_patch.spef
