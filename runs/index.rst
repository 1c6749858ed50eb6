..
   =====================================================================
   index.rst  Table of the layout and synthesis runs
   =====================================================================

==========
Runs
==========

The runs that decided something are listed in the following table, newest
last. Slack is at the slow corner (SS) in func mode unless a column says
otherwise; hold is the worst hold slack of the run's own report. A record
of each deciding run is in this folder, named in the last column.

=========  ==========  ===================  ========  ========  =========  ========  ===  ======  ========================
Level      Commit      Stage reached        WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells   Record
=========  ==========  ===================  ========  ========  =========  ========  ===  ======  ========================
adm_bank   aebffcf     synthesis            +3 (est)  0         \-         \-        \-   13,562  synth_first.rst
lihir_adm  aebffcf     synthesis            +1 (est)  0         \-         \-        \-   19,778  synth_first.rst
adm_bank   153fae4     placement            +43.4     0         \-         \-        \-   \-      (commit message)
lihir_adm  4b63923     floorplan, early IR  \-        \-        \-         \-        \-   \-      lihir_adm_ir_early.rst
lihir_adm  4b63923     placement            -40.9     -553.9    -34.5      239,298   \-   38,000  lihir_adm_congestion.rst
lihir_adm  see record  global route, run c  -480.6    \-        \-         185,412   \-   \-      lihir_adm_congestion.rst
lihir_adm  see record  global route, run d  -510.4    \-        \-         44,351    \-   \-      lihir_adm_congestion.rst
adm_bank   438d15e     routed, GDS          +50.3     0         +10.1 FF   0         0    16,289  adm_bank_route.rst
lihir_adm  cb4ad20     clock tree           -126.1    -1,763    +6.5 FF    \-        \-   \-      (commit message)
lihir_adm  see record  global route, w100   -443.1    \-        \-         0         \-   \-      lihir_adm_congestion.rst
adm_bank   e6b2423     sign-off, recorded   +66.2     0         +5.2 FF    0         0    16,188  adm_bank_route.rst
lihir_adm  4e073a5     routed, ECO, GDS     -106.2    -3,411    +17.7 FF   0         \-   48,366  lihir_adm_route.rst
lihir_adm  d6a54d9     routed, new trunk    -59.9     -468      +15.3 FF   0         0    \-      lihir_adm_clock.rst
lihir_adm  7b746e3     global route         -245.9    -4,047    +7.6 FF    2 edges   \-   \-      lihir_adm_cfg_bus.rst
lihir_adm  b01691a     global route         -137.1    -2,795    +3.1 FF    0         \-   \-      lihir_adm_cfg_bus.rst
lihir_adm  1e4f4b4     global route         \-        \-        \-         6 edges   \-   \-      lihir_adm_cfg_bus.rst
lihir_adm  754d36c     routed, ECO, GDS     -81.8     -248      +14.2 FF   0         0    49,664  lihir_adm_cfg_bus.rst
lihir_adm  a7564bf     routed, ECO, GDS     +12.5     0         +16.0 FF   0         0    45,534  lihir_adm_cfg_bus.rst
adm_bank   a7564bf     sign-off             +66.2     0         +5.2 FF    0         0    16,188  adm_bank_route.rst
lihir_adm  f846367     global route, 1b     -296.4    \-        \-         14,618    \-   \-      lihir_adm_outline_crossing.rst
lihir_adm  f846367     global route, 2      -268.8    \-        \-         10,706    \-   \-      lihir_adm_outline_porosity.rst
lihir_adm  f846367     global route, 3b     -308.3    \-        \-         0         \-   \-      lihir_adm_outline_aspect.rst
lihir_adm  7593f81     sign-off, recorded   +6.3      0         +17.1 FF   0         0    44,152  lihir_adm_closure.rst
adm_bank   7593f81     sign-off, recorded   +66.2     0         +5.2 FF    0         0    16,188  adm_bank_route.rst
adm_bank   509363e     ECO sign-off         +34.7     0         +7.5 FF    0         0    16,798  adm_bank_eco.rst
lihir_adm  2f2cb23     ECO sign-off         -39.2     -458.8    +17.2 FF   0         0    47,696  lihir_adm_eco.rst
lihir_adm  a442278     ECO sign-off, rec.   +5.8      0         +15.5 FF   0         0    47,899  lihir_adm_eco.rst
lihir_adm  see record  global route, run a  \-        \-        \-         34,387    \-   \-      lihir_adm_pin_file.rst
lihir_adm  641ec01     routed, GDS          +6.3      0         +17.1 FF   0         0    44,152  lihir_adm_pin_file.rst
adm_bank   6404cb1     sign-off             +66.2     0         +5.2 FF    0         0    16,188  adm_bank_grid_vias.rst
adm_bank   6404cb1     ECO sign-off         +34.7     0         +7.5 FF    0         0    16,798  adm_bank_grid_vias.rst
lihir_adm  6404cb1     sign-off             +6.3      0         +17.1 FF   0         0    44,152  adm_bank_grid_vias.rst
lihir_adm  6404cb1     ECO sign-off         +5.8      0         +15.5 FF   0         0    47,899  adm_bank_grid_vias.rst
lihir_adm  see record  global route, 4m      -49.3     -61.9     \-         227       \-   \-      lihir_adm_outline_east.rst
lihir_adm  91ae04f     sign-off             +11.9     0         +16.4 FF   0         0    40,921  lihir_adm_outline_east.rst
lihir_adm  see record  global route, 4r      \-        \-        \-         1,538     \-   \-      lihir_adm_outline_east.rst
lihir_adm  5795265     ECO SO, clocks fail  +16.4     0         +16.6 FF   0         0    43,158  lihir_adm_outline_east.rst
lihir_adm  2d6699a     ECO sign-off         +16.4     0         +16.6 FF   0         0    43,158  lihir_adm_outline_east.rst
lihir_adm  see record  global route, 1.2    \-        \-        \-         14,027    \-   \-      lihir_adm_rebuild.rst
lihir_adm  see record  global route, s1     \-        \-        \-         11,298    \-   \-      lihir_adm_rebuild.rst
lihir_adm  see record  global route, s3     \-        \-        \-         7         \-   \-      lihir_adm_rebuild.rst
lihir_adm  see record  routed, s3a          +17.4     0         +16.7 FF   0         0    43,850  lihir_adm_rebuild.rst
lihir_adm  see record  routed, s5a          +10.5     0         +16.5 FF   0         0    43,532  lihir_adm_rebuild.rst
adm_bank   cb53242     SO, both forms       +66.2     0         +5.2 FF    0         0    16,188  lihir_adm_rebuild.rst
lihir_adm  cb53242     sign-off             +17.4     0         +16.7 FF   0         0    43,850  lihir_adm_rebuild.rst
lihir_adm  cb53242     ECO sign-off         +44.7     0         +17.1 FF   0         0    47,462  lihir_adm_rebuild.rst
=========  ==========  ===================  ========  ========  =========  ========  ===  ======  ========================

The overflow of the rows 1.2, s1 and s3 counts gcell edges short of
tracks at the first global route, which stopped there.

The top's global-route runs a to d of the congestion record used scratch
settings (strip height, pin placement, repeaters); only the defaults of
run c are kept in the flow. "est" marks slack that synthesis estimated
before placement.

The pin-file layout of 641ec01 has the DEF, netlist and SPEF of 7593f81
to the byte, so its slack and hold are those of the recorded sign-off of
7593f81. The DRC column counts the router's own violations. The sign-off DRC deck
found 3,732 markers in three rules on the routed top (lihir_adm_route.rst),
and 1,236 on the top of 7593f81, all on the partition's supply vias, none
since 6404cb1 (adm_bank_grid_vias.rst).
