# FLOORPLAN
set utilisation 0.52            ;# over the core less the slices
set aspect 0.5                  ;# core height over width
set core_margin 2.16            ;# um
set macro_halo 2.16             ;# um of free rows beside the macros
set channel 4.32                ;# um between slices, a multiple of the 1.728 um track period
set buffer_rows 3               ;# rows of port buffers under the slices

# ROUTING
set min_layer M2
set max_layer M7

# PLACEMENT
set place_density 0.60

# SCAN
# Bits 0 to 15 belong to the slices; the top's core chains follow, then APB
set scan_first_port 16
set scan_chains {core_clk 4 apb_clk 1}
set asynchronous_inputs {core_rst_n apb_rst_n}

# MACROS
set staging_gap 30.0            ;# um between the staging groups, for the CRC and the AXI master
set msix_gap 6.48               ;# um between the MSI-X halves, for the first one's pins
