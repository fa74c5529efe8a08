# vtx_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and mesh
# The rows join M7 directly, because the core grid has no M5 or M6 of its own: those layers belong to
# the tiles. M7 straps every 4.32 um of each rail cross every SRAM and every tile supply pin.
# The offset keeps every strap off the four columns' tile clock pins. Under a strap, the router reached
# a column-3 clock pin by an M6 jog that broke the M6 end-of-line keep-out.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 3.696 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0 -extend_to_boundary
# The strip gets three more M8 straps. The lowest one, of VDD, lies under the stub SRAM's feed point,
# which otherwise reached the strap's M7 only through M9 up to y = 17 um and back down M7.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 25.0 -offset 1.0 -number_of_straps 1 -nets VDD \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 9.0 -number_of_straps 2 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# The default V6 arrays in these stacks break the via spacing rule.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default via arrays break the deck's V8 rule between M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's M6 supply pins meet the M7 straps. The default V6 array breaks the via spacing rule.
define_pdn_grid -name tiles -macro -cells vtx_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The M4 supply pins join M5 and M6 straps over the macro, which then meet the core M7 straps.
define_pdn_grid -name srams -macro -cells fakeram7_256x34 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 2.4 -pitch 5.4 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

# The stub SRAM draws 5 mW from a 14.6 x 6 um outline, which the station SRAMs' grid left at 7.5% of
# drop (top run 22). Its straps are several times denser and wider. M6 straps may be at most 0.64 um wide
# (M6.W.2), so its M6 is dense rather than wide.
define_pdn_grid -name stub -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid stub -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid stub -layer M6 -width 0.576 -spacing 0.324 -pitch 1.8 -offset 0.5
add_pdn_connect -grid stub -layers {M4 M5}
add_pdn_connect -grid stub -layers {M5 M6}
add_pdn_connect -grid stub -layers {M6 M7} -cut_pitch 0.078

pdngen
