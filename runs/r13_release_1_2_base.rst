r13: base of release 1.2, release 1.1 with spare cells
=======================================================

Run r13 is release 1.1's RTL, outline, notch, pins and flow with 600 spare
cells added before global placement (plan, Spare cells). It was built with
8 threads from commit 216f864's flow (stage 2_6_spares). The whole
sign-off with ``--record`` ended in SIGNOFF PASS with 29 checks passed
(``runs/r13/signoff.txt``), and its figures are in ``runs/signoff.csv``.
Its views are in ``views/base`` (commit 3231db8).

Spares
------

The islands stand on a grid of 8 columns of 30.65 um and 7 rows of
33.63 um over the core's bounding box. Six squares lie wholly in the notch,
so 50 islands of 12 cells were placed, 600 cells and 83.1 um2, 1.0% of the
routed cells and 1.1% of the placed ones. The floorplan check on the placed
and on the routed DEF finds every island complete, fixed, on its square,
with every spare input on its own island's tie net and every output open,
and no cell farther than 22.7 um from an island. The first trials, at a pitch
of 34.56 um with 18 and 14 cells an island, failed that check, which is the
check seen to fail: the flop and clock-gate clock pins, whose signal type is
CLOCK, had been left untied, and a cell on the west edge lay 25.5 um from
the nearest island. Sign-off's power check gives the 600 spares 2.02 uW of
leakage together (``power/instances.tsv``), and
``scripts/spare_inventory.py`` estimates 2.04 uW from the kit's Liberty in
the tied state.

Setup repair and skew
---------------------

``runs/r13/setup_skew_trace.rst`` traces r12's 1,809 setup buffers and its
48 ps of clk_f skew. The buffers lie on scan_en's paths to SE pins, which
the flow's constraints time at 470 ps and sign-off's func mode does not
time at all, and their count swings between 4 and 4,957 when scan_en's
budget moves by 1 ps. The skew came from gate sizing after the tree (commit
8f8350a), not from the moved buffer. Two fixes were laid out on this base
and dropped, as the record explains. r13 inserted 1,585 buffers at the same
stage, and its clk_f skew at SS is 32.2 ps.

The ten worst setup ends at SS in func mode (``runs/r13/setup_paths_SS.txt``)
are a scan_in port into an SI pin of u_xqe (+68.6 ps, the port's 470 ps
budget in func mode), and nine paths inside u_pkt: the PSN increment
(cur_psn, +68.7 and +80.6 ps), the ICRC tree's data_part registers from the
beat register (+69.4 to +97.9 ps) and the payload register from the ICRC
state (+95.9 and +98.0 ps). The clock is limited by the packet builder's
24-bit PSN add and the ICRC's XOR tree, each one clk_f stage.

Before and after
----------------

.. list-table:: r12 (release 1.1) and r13; sign-off and make measure figures
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - standard-cell power on the workload, TT (clock + sequential + combinational)
     - 22.41 mW (5.23 + 11.73 + 5.45)
     - 21.98 mW (4.81 + 11.67 + 5.49), spares 0.002 mW of it
   * - whole block, memories
     - 139.0, 116.5 mW
     - 138.5, 116.5 mW
   * - cells: synthesis, placed, routed (DEF, taps and fillers left out)
     - 47,462, 53,892, 59,383
     - 47,462, 55,027, 60,272 (600 spares in each)
   * - cell area, routed
     - 9,895 um2
     - 9,994 um2, spares 83.1 um2
   * - hold buffers, routed
     - 3,450
     - 3,518
   * - setup repair buffers of the timing stage
     - 1,809
     - 1,585
   * - utilisation of the L, routed
     - 53.4%
     - 53.6%
   * - setup, func SS / TT / FF
     - +45.5 / +167.1 / +211.7 ps
     - +68.6 / +153.9 / +200.0 ps
   * - setup, shift SS
     - not recorded
     - +3,894 ps
   * - hold, func SS / TT / FF
     - +21.5 / +14.9 / +6.1 ps
     - +23.4 / +14.8 / +6.0 ps
   * - hold, shift SS / TT / FF
     - +16.0 / +13.2 / +7.1 ps
     - +13.5 / +11.8 / +7.9 ps
   * - insertion clk_f / clk_h / clk_q, SS
     - 338 / 332 / 327 ps
     - 347.4 / 339.4 / 335.3 ps (targets 350, 420, 420)
   * - skew clk_f / clk_h / clk_q, SS; crossing registers
     - 48 / 18 / 31 ps; 39 ps
     - 32.2 / 19.1 / 38.9 ps; 51.0 ps (limit 80)
   * - clock slew at TT
     - 47.0 ps
     - 46.9 ps
   * - static IR drop VDD / VSS
     - 2.13% / 2.04%
     - 2.15% / 2.30%
   * - SLVT share
     - 1.45%
     - 1.34%
   * - DRC, LVS, routing
     - pass
     - pass (default draw; more draws in ``runs/r14/drc_draws.rst``)

The function is release 1.1's: the RTL is unchanged, sign-off's bench,
gatesim, equiv and rtl pass, ``make equivalence-final`` proves the routed
netlist with its spares equal to the RTL (EQUIVALENT in 12 s), and ``make
port-compare`` gives equal outputs against release 1.0's RTL and the
patched copy's (``runs/r14/port_compare.txt``). ``make views-check`` holds
every one of the 1,163 pins and the size to release 1.1's abstract.

``signoff run signoff/fcib_tx.toml --release`` on r13 gave SIGNOFF PASS
with 30 checks (``runs/r13/release.txt``). Not run on r13: the hold
correlation, last measured on r12 (9 ps margin).
