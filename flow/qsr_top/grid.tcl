# CORE GRID
# M1 and M2 follow the rails and M5 and M6 straps carry them as in the slice.
# M7 straps cross the slices and take their M6 supply pins. M8 and M9 form
# the mesh that the bumps feed, and the M9 straps are the top's supply pins.
# The cut pitches keep the vias on M6 to M7 and M8 to M9 apart as the deck
# requires.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
# The mesh carries each bump's share of the current to the staging register
# files, 3 mW each (4.8 mA at 0.63 V) on 234 um2, about nine times the top's
# mean density. Bumps now stand within 20 um of every file, where run 64's
# 3.34% came from files up to 43 um beyond the last bump row. The kit allows
# straps of at most 2 um on M8 and M9, so the pitch halves instead: 2 um
# straps every 10 um hold two and a half times the metal of run 64's 1.6 um
# every 20 um, and cost no signal tracks, since signals stop at M7.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid memories -layers {M4 M5}

# A register file on its side has its M4 supply bars upright beside the M5
# straps, so it takes the M6 straps through a via stack. An upright file
# takes M5 as the MSI-X table does.
set side_files {}
set upright_files {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  # The grid matches instance names as regular expressions
  set pattern [string map {\\ \\\\ \[ \\\[ \] \\\]} [$inst getName]]
  if {[$inst getOrient] in {R90 MXR90 R270 MYR90}} {
    lappend side_files $pattern
  } else {
    lappend upright_files $pattern
  }
}
if {$upright_files ne {}} {
  define_pdn_grid -name upright_files -voltage_domains CORE -macro -instances $upright_files -halo {2.16 2.16 2.16 2.16}
  add_pdn_connect -grid upright_files -layers {M4 M5}
}
if {$side_files ne {}} {
  define_pdn_grid -name side_files -voltage_domains CORE -macro -instances $side_files -halo {2.16 2.16 2.16 2.16}
  # At the core's pitches one M6 strap of each net and two or three M7 straps
  # cross a file on its side, so its 5.9 mA came through 18 stacks and VDD
  # read 2.53% at lane 4 (run 120). With three M6 straps a net and M7 at half
  # the core's pitch over each file, no file on its side reads over 1.47%
  # (run 121). They take about a quarter of the M6 and M7 tracks over a file.
  add_pdn_stripe -grid side_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
  add_pdn_stripe -grid side_files -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.0
  add_pdn_connect -grid side_files -layers {M4 M6}
  add_pdn_connect -grid side_files -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid side_files -layers {M7 M8}
}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells qsr_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
