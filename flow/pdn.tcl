# IR estimate (per rail, 0.7 V, 3% = 21 mV)
# supply enters only at the north and south ends of the M7 straps, so each
# half of the block is fed from its own edge and the drop peaks at mid
# height. load per half at six ways: three 256x256 macros at 4 mW (17.1 mA,
# all within 84 um of the edge) and half of an assumed 20 mW of logic
# (14.3 mA, spread evenly over the 104 um to mid height). current times
# distance summed over the half: macros 0.204 mA/um * 84^2 / 2 = 720 mA um,
# logic 0.138 mA/um * 104^2 / 2 = 741 mA um, so 1.46 A um in all.
# vertical conductance of one net across the 249 um core, per um of height:
#   M7, 0.032 um at 12.5 ohm/um, a pair every 0.384 um: 647 straps, 51.8 S um
#   M5, 0.408 um at 1.13 ohm/um (0.463 ohm/sq), a pair every 4.32 um: 57 straps, 50.2 S um
# that is 0.0098 ohm/um, 14.3 mV across the height. the M7 lead-in from
# the die edge to the first M6 strap (2.7 um at 0.0193 ohm/um, 31 mA) adds
# 1.6 mV. estimate 16.0 mV (2.3%). at eight ways (four macros a bank, a
# 283 um core) the same grid gives 17.6 mV (2.5%)
# the grid takes a third of the M7 tracks (the top level another third) and
# about a quarter of M5

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($unit)}]
set core_ly [expr {[$core yMin] / double($unit)}]
set core_height [expr {[$core dy] / double($unit)}]

# stripe offsets locate the centre of the first strap, taken from the core
# edge, and each pair starts with VDD
proc first_track {low origin pitch} {
    return [expr {$origin + $pitch * ceil(($low - $origin) / $pitch - 1e-6)}]
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps
# 0.408 um is the widest width of the LEF's table under the deck's 0.48 um
# limit for M5. VDD and VSS alternate every 2.16 um, each centred on an M5
# track (x = 0.012 + 0.048 n)
set m5_first [first_track [expr {$core_lx + 0.3}] 0.012 0.048]
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 1.752 -pitch 4.32 \
  -offset [expr {$m5_first - $core_lx}] -starts_with POWER

# M6 straps
# a pair lies just inside each fed edge, to take the current off the M7
# straps at once, and pairs stand 5.376 um apart between them. all are
# centred on M6 tracks (y = 0.016 + 0.064 n)
set pair_step 0.384
set m6_first [first_track [expr {$core_ly + 0.2}] 0.016 0.064]
set m6_last [expr {$m6_first + 0.064 * floor(($core_ly + $core_height - 0.2 - $pair_step - $m6_first) / 0.064)}]
set m6_span [expr {$m6_last - $m6_first}]
set m6_inner [expr {int(floor(($m6_span - $pair_step - 0.5) / 5.376))}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_span \
  -offset [expr {$m6_first - $core_ly}] -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 \
  -offset [expr {$m6_first + 5.376 - $core_ly}] -number_of_straps $m6_inner -starts_with POWER

# M7 straps
# one 0.032 um wire per free track: VDD on tracks with n mod 3 = 1, VSS on
# the neighbour with n mod 3 = 2, a pair every six tracks. they run to the
# north and south die edges, where the top level feeds them
set m7_first [expr {int(ceil(($core_lx + 0.05 - 0.016) / 0.064))}]
while {$m7_first % 3 != 1} { incr m7_first }
set m7_offset [expr {0.016 + 0.064 * $m7_first - $core_lx}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 0.384 \
  -offset $m7_offset -extend_to_boundary -starts_with POWER

# connections
# V6 cuts from pdngen's default array stand 34 nm apart and the deck asks
# for 45 nm, so the M6 to M7 vias take an explicit cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# macros
# the M5 straps of the core grid pass over the macros, which block only M1
# to M4, and land on the macros' M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeram_256x64} \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
