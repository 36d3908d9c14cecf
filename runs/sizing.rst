Sizing by MAC lane count
========================

The MAC lane count is the block's sizing parameter (1 to 3, planned 2). We
synthesized the full RTL once for each value with the flow's synthesis
settings (``flow/config.mk``: hierarchical synthesis, ABC mapped for delay at
the slow corner, no adder map), changing only ``MAC_LANES``, and counted the
cells of the whole hierarchy from Yosys's ``design hierarchy`` statistics.
``scripts/size_mac_lanes.sh LANES`` reruns one value.

========= ====== ====================== =============================
MAC_LANES Cells  Eight-channel frame    Eight channels at 192 kHz
========= ====== ====================== =============================
1         37,434 512 core cycles        no, stops at 96 kHz
2         43,999 256 core cycles        yes (390 cycles allowed)
3         50,514 192 cycles plus stalls yes
========= ====== ====================== =============================

One lane comes nearest the planned 38,000 cells, but it cannot move eight
channels at 192 kHz, which the requirements ask for, and it misses the locked
goal of at most 256 core cycles per eight-channel frame. The design therefore keeps
``MAC_LANES = 2``, the smallest count that meets the function, at 44,000
cells. The difference from the estimate comes mostly from mapping for delay
at the slow corner (ABC_AREA with no adder map), which the block needs to meet
75 MHz at ss. Each MAC lane with its share of the schedule is about 6,500
cells.

A plain area-mapped synthesis of the same RTL at the typical corner (Yosys
``synth -flatten`` and ``abc``) gave 19,406, 22,189 and 25,290 cells for one,
two and three lanes. That count is not used for sizing, because the flow does
not map that way.
