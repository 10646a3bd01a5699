Tile with every value defined
=============================

The equivalence proof of the tile took x as don't care, because the reference
written from the RTL held x: reads of the state arrays with 3- and 4-bit
indices past their six or twelve entries, a vector word written at an index
that was x in cycles without a write, and counters of the sequencer held in
some branches of a clocked case. The RTL now reads the state arrays through
views padded with zeros, writes each vector word by compare and forms the
sequencer's next values in a combinational block with every branch defined.
The netlist synthesized from the old RTL was proved equal to the new RTL, so
the function is unchanged; the proofs now run with x free, and the job fails
where the reference holds an x.

Synthesis then gave 24,602 cells instead of 24,995, and the floorplan's 60%
rule narrowed the tile by one step of 0.432 um to 57.024 um. The eco stage
keeps 8 ps of hold in hand, since hold inside a block reads a few picoseconds
worse in flat timing than alone, and repairs setup after it buffers the
ports, which had taken a port path to -0.7 ps. The sign-off run on this layout
(``make signoff-tile``, 8 threads, 18 minutes) gave
``SIGNOFF PASS cst_tile: 27 passed`` and was recorded in ``signoff.csv``.

=============================  ====================  ====================
figure                         tile_pins             this run
=============================  ====================  ====================
cells synthesized, placed      24,995, 27,720        24,602, 27,402
outline                        57.456 x 114.480 um   57.024 x 114.480 um
utilization after the eco      64%                   64.2%
setup SS, hold FF              +28.3 ps, +2.3 ps     +36.1 ps, +9.7 ps
clock insertion, skew (SS)     254 ps, 71 ps         269 ps, 37 ps
port register skew (SS)        --                    19 ps
static drop, VDD               0.71%                 0.76%
power, workload at TT          7.46 mW               7.41 mW
DRC markers judged             0                     0
=============================  ====================  ====================

.. code-block:: text

   setup/func/SS pass 0.036139 ns, g_lane[1].u_lane/product_first$_DFF_P_/QN to g_lane[1].u_lane/acc[31]$_DFFE_PP_/D
   hold/func/FF  pass 0.009722 ns
   drop/VDD      pass 0.76229 % (at most 1), 5.34 mV at clkbuf_4_7__f_clk (8.532, 2.43)
   SIGNOFF PASS cst_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

One control mutant survives, in the seed of the reciprocal
(``rtl/cst_pivot_recip.sv`` line 83); the mutants check still passes at 95%.
