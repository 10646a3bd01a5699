Cluster sign-off
================

The whole sign-off of the cluster ran on the layout that ``make cluster-gds``
builds at commit d598729, on 10 threads in 42 minutes, with the tile's run of
``runs/tile_defined.rst`` as its level below, and was recorded in
``signoff.csv``:

.. code-block:: text

   setup/func/SS  pass 0.030485 ns, u_tile_r0_c1/e_scan_out[1] to u_tile_r0_c2/w_scan_in[1]
   hold/func/FF   pass 0.010326 ns, u_frame_launch/column[0]$_SDFFE_PP0P_/QN to u_step_timer/launch$_SDFF_PP0_/SI
   output_setup/func/SS pass 0.28355 ns, u_port_reset/rst_n$_DFF_PN0_/QN to src_ready
   drop/VDD       pass 0.65057 % (at most 2), 4.55 mV at u_result_packer/beat_data[32]$_DFF_P_ (465.831, 38.61)
   drop/VSS       pass 0.60743 % (at most 2), 4.25 mV at clkbuf_leaf_22_clock_east2348 (465.858, 67.5)
   PASS  drc      3 of 3 items passed; the deck ran on 240 of the die's 1200 windows
   PASS  levels   1 of 1 items passed
   SIGNOFF PASS cst_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==================================================
figure                          value
==============================  ==================================================
own cells, synthesized          9,133, of them 3,776 registers
cells placed, all levels        12,800 own, 402,665 with the tiles'
outline                         472.284 x 241.110 um, 113,872 um2
setup SS, hold FF               +30.5 ps, +10.3 ps (shift: +3.99 ns, +10.3 ps)
power, workload at TT           124.9 mW, of it 118.5 mW in the sixteen tiles
static drop                     0.65% VDD, 0.61% VSS, against 2%
clock of the cluster's own      611 ps mean, 88 ps skew, 26 ps slew at TT
registers
coverage, mutants               99.4% lines, 97.4% branches; 27 of 30, 17 of 20
==============================  ==================================================

The first whole run, on the layout before the strips' regions were dropped,
failed ``parasitics`` on the 3,290 abutted nets, ``electrical`` on 97 slews
over 320 ps and on 94 ports without a buffer, ``clocks`` on clock-pin slews of
up to 132 ps at TT, ``crossings`` on unlisted crossings and ``structure`` on
the unread APB inputs. The stubs, the regions and the port buffers of
``runs/cluster_route.rst``, ``[[crossing]]`` and ``[[allow]]`` entries with
their reasons, and a leaf cluster diameter of 10 um cured them. A second whole
run on the present layout and the earlier bench passed all but ``levels`` and
``record``, since the tile's own run had not yet been recorded. The power of
each tile is that of the tile's own run, 7.41 mW.

Flat timing and clock figures
-----------------------------

``make flat-timing`` and ``make clock-figures-tile clock-figures-cluster`` ran
on the same layouts (8 threads shared, 31 and 25 minutes). The tile's clock
meets its targets; the cluster's does not, and one tile pin misses the 10 ps
comparison by 0.6 ps:

.. code-block:: text

   CLOCK PASS tile_slow: insertion 288.8 ps, skew 34.7 ps
   CLOCK FAIL cluster_slow: insertion missed by 93.1 ps, skew missed by 45.5 ps
   boundary setup SS: 7188 pins compared, worst difference +10.6 ps at u_tile_r1_c5/e_scan_out[0], limit 10 ps
   FLAT FAIL flat_slow: boundary setup slack differs from the model by +10.6 ps at u_tile_r1_c5/e_scan_out[0]

Flat, the tiles' registers see the clock at 543 to 586 ps at SS and the
cluster's own at 587 to 688 ps, the 169 registers of the north strip latest at
640 to 688 ps. The flow's own report, on estimated wires, gave 682 to 721 ps
with 39 ps of skew: the trunk's wires are faster once routed than estimated,
so the branches that were padded to the tiles end up late. Every functional
tile pin's slack is within 9.0 ps of the tile's view at SS, the inputs about
5.2 ps worse flat; the two scan pin classes differ by 10.6 ps, the view being
the pessimistic side there. At FF every pin is within 3.5 ps:

.. code-block:: text

   boundary hold FF: 7188 pins compared, worst difference -3.5 ps at u_tile_r1_c5/e_scan_out[0], limit 10 ps
   FLAT PASS flat_fast: boundary within 10 ps (-3.5), joints hold +52.1 ps at worst

The 14 abutted joints hold at least +109.1 ps at FF (+251.3 ps at SS) and the
4 row ends +52.1 ps (+110.1 ps).
