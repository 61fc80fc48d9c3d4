Detection change: spares and rewiring
=====================================

This record is written by ``eco/change_record.py`` from the reports of the
lane's metal-only ECO (``make change``, ``eco/lane_change.tcl``), and is not
edited by hand. Places are the lower left corners of the cells in um. Slack
is the flow's, with its extraction of the routed lane, at SS for setup and FF
for hold; the sign-off's figures are in the release record.

Spares used
-----------

=======================  =======  =======  =======  =======================  =========================================================
spare                    cell     x        y        drives                   role
=======================  =======  =======  =======  =======================  =========================================================
``spare_032_NAND3x1_0``  NAND3x1  97.794   93.420   ``eco_record0_low``      record 0: bits 0 to 2 of its die-count threshold, any set
``spare_020_NAND3x1_0``  NAND3x1  110.646  107.730  ``eco_record0_high``     record 0: bits 3 to 5, any set
``spare_031_OR2x2_0``    OR2x2    37.260   127.980  ``eco_record0_nonzero``  record 0: threshold nonzero
``spare_036_NAND3x1_0``  NAND3x1  120.096  90.990   ``eco_record1_low``      record 1: bits 0 to 2, any set
``spare_019_NAND3x1_0``  NAND3x1  109.458  76.140   ``eco_record1_high``     record 1: bits 3 to 5, any set
``spare_045_OR2x2_0``    OR2x2    33.318   121.500  ``eco_record1_nonzero``  record 1: threshold nonzero
``spare_046_INVx2_0``    INVx2    37.044   86.670   ``eco_slot``             record index, beside its register
``spare_009_AO22x1_0``   AO22x1   32.778   142.560  ``eco_threshold_set``    threshold of the record in the output stage nonzero
``spare_009_INVx2_0``    INVx2    32.778   142.290  ``eco_slot_inverted``    record index inverted, beside the multiplexer
``spare_009_AND2x2_0``   AND2x2   33.966   142.290  ``eco_hit0``             hit of capture register 0 gated
``spare_003_AND2x2_1``   AND2x2   25.272   141.480  ``eco_hit1``             hit of capture register 1 gated
``spare_003_AND2x2_0``   AND2x2   24.948   141.480  ``eco_hit2``             hit of capture register 2 gated
``spare_009_AND2x2_1``   AND2x2   34.290   142.290  ``eco_hit3``             hit of capture register 3 gated
=======================  =======  =======  =======  =======================  =========================================================

Pins rewired
------------

Each spare input leaves its island's tie net for a signal, and each capture
register's data input moves from the hit term to its gate.

=====================================  ===================  =======================
pin                                    from                 to
=====================================  ===================  =======================
``spare_032_NAND3x1_0/A``              ``spare_032_low_0``  ``_01342_``
``spare_032_NAND3x1_0/B``              ``spare_032_low_0``  ``_01343_``
``spare_032_NAND3x1_0/C``              ``spare_032_low_0``  ``_01344_``
``spare_020_NAND3x1_0/A``              ``spare_020_low_0``  ``_01345_``
``spare_020_NAND3x1_0/B``              ``spare_020_low_0``  ``_01346_``
``spare_020_NAND3x1_0/C``              ``spare_020_low_0``  ``_01347_``
``spare_031_OR2x2_0/A``                ``spare_031_low_0``  ``eco_record0_low``
``spare_031_OR2x2_0/B``                ``spare_031_low_0``  ``eco_record0_high``
``spare_036_NAND3x1_0/A``              ``spare_036_low_0``  ``_01386_``
``spare_036_NAND3x1_0/B``              ``spare_036_low_0``  ``_01387_``
``spare_036_NAND3x1_0/C``              ``spare_036_low_0``  ``_01388_``
``spare_019_NAND3x1_0/A``              ``spare_019_low_0``  ``_01389_``
``spare_019_NAND3x1_0/B``              ``spare_019_low_0``  ``_01390_``
``spare_019_NAND3x1_0/C``              ``spare_019_low_0``  ``_01391_``
``spare_045_OR2x2_0/A``                ``spare_045_low_0``  ``eco_record1_low``
``spare_045_OR2x2_0/B``                ``spare_045_low_0``  ``eco_record1_high``
``spare_046_INVx2_0/A``                ``spare_046_low_0``  ``_01430_``
``spare_009_INVx2_0/A``                ``spare_009_low_0``  ``eco_slot``
``spare_009_AO22x1_0/A1``              ``spare_009_low_1``  ``eco_slot``
``spare_009_AO22x1_0/A2``              ``spare_009_low_1``  ``eco_record1_nonzero``
``spare_009_AO22x1_0/B1``              ``spare_009_low_1``  ``eco_slot_inverted``
``spare_009_AO22x1_0/B2``              ``spare_009_low_1``  ``eco_record0_nonzero``
``spare_009_AND2x2_0/A``               ``spare_009_low_0``  ``_24364_``
``spare_009_AND2x2_0/B``               ``spare_009_low_0``  ``eco_threshold_set``
``u_detect.capture_hit[0]$_DFF_P_/D``  ``_24364_``          ``eco_hit0``
``spare_003_AND2x2_1/A``               ``spare_003_low_0``  ``_24371_``
``spare_003_AND2x2_1/B``               ``spare_003_low_0``  ``eco_threshold_set``
``u_detect.capture_hit[1]$_DFF_P_/D``  ``_24371_``          ``eco_hit1``
``spare_003_AND2x2_0/A``               ``spare_003_low_0``  ``_24378_``
``spare_003_AND2x2_0/B``               ``spare_003_low_0``  ``eco_threshold_set``
``u_detect.capture_hit[2]$_DFF_P_/D``  ``_24378_``          ``eco_hit2``
``spare_009_AND2x2_1/A``               ``spare_009_low_0``  ``_24385_``
``spare_009_AND2x2_1/B``               ``spare_009_low_0``  ``eco_threshold_set``
``u_detect.capture_hit[3]$_DFF_P_/D``  ``_24385_``          ``eco_hit3``
=====================================  ===================  =======================

Nets routed again
-----------------

40 nets lost their wires and were routed again: the tie nets that
lost pins, the signals that gained them, the hit terms and the new nets. The
router may move a neighbouring net's wires as well; the sign-off's frozen
check counts every net whose wiring changed (``nets_rerouted``), and the
release record gives that figure.

Paths into the capture registers
--------------------------------

The worst path to each capture register before the ECO (base lane) and
after it. The flag reaches each register through the AND2 at its input.

===========================  ============  ===========  ===========  ==========
capture register             setup before  setup after  hold before  hold after
===========================  ============  ===========  ===========  ==========
``u_detect.capture_hit[0]``  +95.6         +50.2        +61.5        +72.4
``u_detect.capture_hit[1]``  +80.8         +33.3        +59.0        +72.9
``u_detect.capture_hit[2]``  +110.3        +61.7        +58.3        +73.2
``u_detect.capture_hit[3]``  +86.6         +50.3        +52.6        +73.0
===========================  ============  ===========  ===========  ==========
