Wire parasitics of the estimates, fitted to sign-off's extraction
=================================================================

The fifth sign-off run (``runs/fifth_signoff.rst``) read setup at -0.61 ns
on the global route's estimate after repair and at -1.54 ns extracted. Its
worst path (the register file's write enable into sequencer 1's position
counter) has one stage of 2.53 ns: a ``sg13g2_nand3_1`` at x = 2,019 um
driving a buffer at x = 1,081 um over a net routed mostly on Metal5. The
global route's estimate gave that net 0.10 pF and sign-off's extraction
0.236 pF. The platform's layer values (``setRC.tcl`` of the flow scripts'
IHP platform, "correlation result" of other designs) give Metal5
0.086 fF/um.

``flow/fit_wire_rc.py`` reads the routed wires of every net from the fifth
chip's ``6_final.def`` (variant ``b3``) and the slow-corner SPEF that
sign-off extracted from it, and fits by least squares the capacitance and
the resistance of each net against its length on each layer (and its vias).
Run on 2026-12-22, its output:

::

   nets matched: 65123 (capacitance fitted on 32938 over 20 um)
   SPEF C_UNIT 1.12 PF
   layer      C fF/um (SPEF scale)  C fF/um (nominal)   R ohm/um
   Metal2                   0.1980             0.1767     0.4401
   Metal3                   0.2044             0.1825     0.4407
   Metal4                   0.2181             0.1948     0.4389
   Metal5                   0.2094             0.1870     0.4401
   via resistance 20.08 ohm, capacitance constant 0.25 fF a net
   signal nets 63145: C 0.1864 fF/um nominal, share by layer [0.236, 0.298, 0.293, 0.173]
   clock nets 1978: C 0.1818 fF/um nominal, share by layer [0.391, 0.465, 0.098, 0.047]
   nets over 100 um: 18698, R 1.238 ohm/um with vias
   nets over 300 um: 8625, R 0.999 ohm/um with vias

Against the platform's values:

========== ==================== ==================== ================ ================
layer      C platform (fF/um)   C fitted, nominal    R platform       R fitted
                                                     (ohm/um)         (ohm/um)
========== ==================== ==================== ================ ================
Metal2     0.169                0.177                2.54             0.44
Metal3     0.183                0.183                1.54             0.44
Metal4     0.166                0.195                0.63             0.44
Metal5     0.086                0.187                0.68             0.44
vias       --                   --                   2 each           20 each
signal     0.173 (wire)         0.186                2.07 (wire)      1.24 over 100 um
clock      0.145 (wire)         0.182                2.49 (wire)      1.24 (all nets)
========== ==================== ==================== ================ ================

The resistance fits to one figure for every layer, the kit's sheet
resistance of Metal2 to Metal5 at the minimum width, and 20 ohm a via is the
kit's Via1 resistance; the platform's vias are a tenth of it. The clock
nets' capacitance per um is 25% over the platform's clock wire, and sign-off
scales every capacitance by 1.12 at the slow corner, so the tree stage
estimated every clock net about 40% light.

``calibrated_rc`` in ``flow/setup.tcl`` now sets these figures after the
platform's file in every stage, the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off scales it. The global route
stage's own scaling of the platform's values (fifth run) goes.

The wire resistance for the placement estimate is that of nets over 100 um
with their vias; the clock nets' resistance was not fitted apart from the
signal nets'. The fit was made on one chip and has not been repeated on
another.
