# vtx_top ECO 1 parasitics of the patched database
source flow/top/setup.tcl
source flow/common/extraction.tcl

# Extraction drops the router's patches from the database it reads, so it runs in a session of its own.
read_db build/vtx_top_eco1/2_patch.odb
extract_routed build/vtx_top_eco1/2_patch.spef
