Release 1.4: SRAM clock gates on release 1.3's top
===================================================

Release 1.3's top drew 201.14 mW on the TT workload, and the eight SRAMs took
24.90 mW of it by the kit's Liberty, besides the 3 mW a macro that the
specification adds. The kit's SRAM model charges 1.345 pJ on each clock edge
whatever ``ce_in`` holds, so each macro drew 2.98 mW of internal power in
every cycle. Release 1.4 puts a clock gate in front of each macro as a power
ECO on release 1.3's routed top (``make lp-eco``, configuration
``musca_top_lp_eco``). Every figure here comes from the development build of
commits 57802f7 to 27f2eab, whose release 1.3 top is byte for byte the
release 1.3 build's (DEF digest ``fc047e6f``), unless a figure names another
run. The savings rest on the kit's SRAM model and are estimates.

Before the ECO
--------------

Chip-enable shares
~~~~~~~~~~~~~~~~~~

``make check-sram-clock GRADE=lp DESIGN_JSON=designs/musca_top_lp.json`` on
release 1.3's routed top counts, in the TT workload's load window (19,456
cycles of clk), the cycles in which each macro's ``ce_in`` is high and the
clock pulses at its pin. It fails there, as it must: every macro is clocked
in all 19,456 cycles.

==========================  ===========================  ==========  =======  ===========
store                       macros                       ce-high     share    pulses
==========================  ===========================  ==========  =======  ===========
estimate store, bank 0      ``u_est_ram[0]`` to ``[2]``  1,012 each  5.20%    19,456 each
estimate store, bank 1      ``u_est_ram[3]`` to ``[5]``  211 each    1.08%    19,456 each
result store                ``u_result_ram``             560         2.88%    19,456
curve store                 ``u_curve_ram``              17          0.087%   19,456
==========================  ===========================  ==========  =======  ===========

The estimate of the saving, committed before the ECO was built: each macro
draws 2 x 1.345 pJ x 1.10592 GHz = 2.975 mW of clock power, 23.80 mW for the
eight. Gated, they draw 2.975 mW x (3 x 0.0520 + 3 x 0.0108 + 0.0288 +
0.0009) = 0.649 mW, so the saving is about 23.2 mW and the top about
178.0 mW against the goal of 181.0 mW. The gates' own power is a few uW each.

Timing at the SRAMs
~~~~~~~~~~~~~~~~~~~

``make sram-timing`` on release 1.3's routed top with sign-off's parasitics
(``runs/musca_top_lp_eco_sram_timing_before.rst``, generated) lists no path
that starts or ends at an SRAM pin with less than 60 ps of setup at SS or
less than 20 ps of hold at FF, in either mode. The tightest are the setup of
``u_est_ram[0]``'s address from ``u_ingress.write_bank`` (+105.3 ps), the
curve store's ``ce_in`` from the selector's state (+121.8 ps), and the hold of
``u_est_ram[5]``'s write data (+22.8 ps at FF). Each macro's own BUFx12f
hangs on one of three tree nets: ``clknet_leaf_5_clk`` (the curve store and
bank 0, beside the clock pins of ``u_gram.u_hold_gate`` and
``u_ingress.g_slot[3].u_gate``), ``clknet_leaf_7_clk`` (``u_est_ram[4]`` and
``[5]``, beside ``u_gram.g_slot[1].u_gate``) and ``clknet_8_6__f_clk``
(``u_est_ram[3]`` and the result store, alone).

The ECO
-------

``flow/musca_top_lp_eco/gates.tcl`` runs on release 1.3's
``6_final.odb``:

1. Each macro's clock buffer is removed and an ICGx8DC_ASAP7_75t_SL takes its
   tree net on CLK and its output net on GCLK, named as synthesis names the
   wrapper's gate (``u_est_ram[0].u_sram.u_gate.u_icg``). The gate is 30 sites
   wider than the buffer, so it goes on the nearest free sites within 20 rows
   of the buffer's place, counting fillers as free, with every other cell
   where it was. The gates stand 0.27 to 4.32 um from their buffers' places.
2. ENA takes the buffered copy of the macro's ``ce`` whose driver lies
   nearest to the gate. Every copy carries the same value. Bank 0's ``ce``
   reaches its macros 56 um below the gates through six buffers, and the copy
   at the macros' pins left the enable 81.5 ps short of setup on the global
   routes. The copy at ``max_length12763``, 35 um from the gates, serves all
   three. SE takes the scan-enable net of the nearest scan flop.
3. The changed nets lose their wires and are routed again incrementally.
4. Timing is mended with new cells alone, every release 1.3 cell held and
   locked. The curve store's enable had 26.9 ps of setup at SS by the
   placement estimate (under the 45 ps margin), so it got a BUFx6f beside its
   driver. Endpoints whose hold fell by more than 1 ps and is under 16 ps by
   that estimate get delay cells beside their pins, as far as setup allows:
   42 cells, at ``u_est_ram[4]`` and ``[5]``'s write data and at the scan and
   data inputs of ``u_gram`` and ``u_collector`` registers behind gates on
   ``clknet_leaf_5_clk``.
5. Detailed route, fill, and the router's last pass. It ends with no
   violation.

Trials on the way, each judged on the ECO's global routes and then by a
whole sign-off run:

- The first placement left legalization to the detailed placer, with
  fillers taken out 5 um around each gate. It put two gates 34 um away, on
  the other side of the clock root's buffers; the script now finds the free
  sites itself, row segment by row segment.
- ICGx8DC_ASAP7_75t_L gates left the curve store's enable at -10.1 ps by the
  placement estimate, even with a buffer beside its driver, since the LVT
  cell asks more setup on ENA. The eight SLVT gates leave the top's SLVT
  share at 3.7%.
- The timer's buffer insertion put the enable buffer beside the gate, where
  it made the enable slower; the script now moves it beside the driver. There
  a BUFx4f_R lost 2 ps and a BUFx6f_SL gains 2 ps by the placement estimate.
- The first whole run (delay cells at every endpoint under 10 ps) failed
  electrical: the timer's buffer insertion had left two delay cells about
  100 um from their loads, at slews of 0.35 ns. Its hold at sign-off was
  +3.3 ps, from ``u_sequencer.head_gram`` into ``u_collector.sums``, which the
  placement estimate read at over 10 ps. A margin of 16 ps on every endpoint
  took 164 delay cells, mostly at endpoints that the ECO never reached, so the
  margin now applies only where hold fell.

ECO size (stage log and sign-off's goals, whole run of 27f2eab):

=================  ==============================================================
figure             ECO
=================  ==============================================================
cells added        51 (8 gates, 1 enable buffer, 42 delay cells)
cells removed      8 (the SRAM clock buffers)
cells resized      0
cells moved        0
nets routed again  105 by the stage; sign-off counts 167, with the neighbours
                   that the router moved
wire length        +241.8 um by the router's count (371,231.6 to 371,473.4 um);
                   sign-off read 370,919.1 and 371,160.2 um
=================  ==============================================================

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and
clock tree from release 1.3's top, with the eight buffers and eight gates as
exceptions. Sign-off's clock tree check also counts each macro whose clock
driver changed, so the eight macros are listed too (each keeps its place and
net; only the cell that drives the net changes). With 16 exceptions alone it
failed on exactly those eight.

After the ECO
-------------

Power on the TT workload (sign-off's whole run; tiles at release 1.3's
8.997 mW each, 3 mW a macro besides its Liberty; the SRAM figures are
estimates by the kit's model):

=====================================  ===========  ===========
figure                                 release 1.3  release 1.4
=====================================  ===========  ===========
top                                    201.142 mW   177.743 mW
tiles                                  143.947      143.947
SRAMs by Liberty                       24.904       1.709
SRAMs at 3 mW each                     24.000       24.000
top's own cells                        8.292        8.088
clock group                            1.818        1.673
sequential group                       2.998        2.991
combinational group                    3.475        3.423
internal                               28.634       5.424
switching                              3.509        3.319
leakage                                1.053        1.053
=====================================  ===========  ===========

=================================  ===============  ===============  =========
SRAM (Liberty, mW)                 release 1.3      release 1.4      clock cell
=================================  ===============  ===============  =========
``u_curve_ram.u_macro``            3.105            0.132            0.0028
``u_est_ram[0].u_sram.u_macro``    3.124            0.292            0.0044
``u_est_ram[1].u_sram.u_macro``    3.124            0.291            0.0044
``u_est_ram[2].u_sram.u_macro``    3.122            0.291            0.0043
``u_est_ram[3].u_sram.u_macro``    3.106            0.162            0.0017
``u_est_ram[4].u_sram.u_macro``    3.107            0.162            0.0020
``u_est_ram[5].u_sram.u_macro``    3.107            0.162            0.0020
``u_result_ram.u_macro``           3.109            0.217            0.0021
=================================  ===============  ===============  =========

The last column is the gate's own power; each buffer drew 0.020 to
0.027 mW. The macros' internal power fell from 23.81 to 0.656 mW, against the
estimate's 0.649 mW. Leakage (0.129 mW a macro) stays.

Timing (sign-off's whole run, SS setup and FF hold in both modes):

==============================  ===========  ===========
figure                          release 1.3  release 1.4
==============================  ===========  ===========
setup                           +46.3 ps     +13.4 ps
hold                            +13.4 ps     +6.8 ps
port register skew              14.6 ps      18.1 ps
clock skew (sign-off's)         35.3 ps      54.4 ps
IR drop                         1.087%       0.925%
==============================  ===========  ===========

The worst setup is the curve store's enable, from the selector's state
through the curve read logic; the same path reached ``ce_in`` with
+121.8 ps. The worst hold is at ``u_gram`` scan hops behind
``u_gram.u_hold_gate``, whose clock the gates' heavier pins on
``clknet_leaf_5_clk`` made about 4 ps later.

Each macro's clock arrival (late, rising, func mode; ``make sram-timing`` on
each top with sign-off's parasitics, ``runs/musca_top_lp_eco_sram_timing_after.rst``):

=================  =======  =======  =====  =======  =======
macro              SS 1.3   SS 1.4   SS +   FF 1.3   FF 1.4
=================  =======  =======  =====  =======  =======
``u_curve_ram``    317.5    326.6    9.1    208.9    221.1
``u_est_ram[0]``   330.2    338.8    8.6    221.4    233.1
``u_est_ram[1]``   319.6    331.1    11.5   210.6    224.4
``u_est_ram[2]``   320.5    327.4    6.9    211.8    221.5
``u_est_ram[3]``   335.9    338.4    2.5    214.1    216.1
``u_est_ram[4]``   339.6    359.2    19.6   218.9    236.2
``u_est_ram[5]``   337.8    357.7    19.9   217.2    235.0
``u_result_ram``   336.3    336.9    0.6    214.7    214.6
=================  =======  =======  =====  =======  =======

Six macros stay within 15 ps of release 1.3 at SS; ``u_est_ram[4]`` and
``[5]`` do not (+19.6 and +19.9 ps). The gates' clock pins take 5.94 fF
against the buffers' 2.26 fF, so ``clknet_leaf_5_clk`` carries 49.4 fF in
place of 34.4 fF. Its slew at the input of ``clkbuf_leaf_7_clk`` rose from 54
to 89 ps, and ``clknet_leaf_7_clk``, which also carries two gates, arrives
23 ps later (325.1 against 301.9 ps at the gates' clock pins). The registers
that share those nets moved with them: behind the gates on
``clknet_leaf_5_clk`` from 263.3 to 267.2 ps, behind ``u_gram.g_slot[1]`` on
``clknet_leaf_7_clk`` from 298.4 to 319.2 ps. A mend would upsize
``clkbuf_leaf_5_clk``, a change to the clock tree that the ECO's frozen table
does not allow; a smaller gate (ICGx5, 2.2 fF) would be 21 to 32 ps slower
into bank 0's and the curve store's long wires.

Every gate's enable meets setup and hold at SS and FF in both modes. Its lead
on ``ce_in`` (the required time at ``ce_in`` less that at ENA, setup at SS) is
78 to 90 ps for the four gates on ``clknet_leaf_5_clk``, inside the plan's 60
to 95 ps, and 53 to 55 ps for the other four, which sit closer to their
macros' clock. The listing shows 94 SRAM paths in its windows after the
ECO, every one a hold path at FF into ``u_est_ram[4]`` or ``[5]``'s write data
between +9.1 and +20 ps, from their later clock.

Checks on the ECO's top
-----------------------

Whole sign-off run (27f2eab, with ``--record``): SIGNOFF OPEN, 29 checks
passed, mutants open (25 of 30 against 26, the same five survivors as the
other tops, none in the gates). The ECO's netlist is proved equal to the
twice-patched RTL's synthesis (equiv) and to the RTL (rtl) without hints.

``make lp-eco-checks`` on the same build, every check passing:

- ``make check-sram-clock``: each macro's pulses equal its ce-high cycles,
  cycle by cycle (the fault ``sram_gate_open`` makes it fail on the curve
  store: 19,456 pulses for 17 ce-high cycles);
- flat timing: link hop +326.2 / +83.7 ps, turnaround +126.2 / +45.6, head
  +338.4 / +71.3, tail +209.3 / +60.9, reset +318.7 / +60.1 (setup SS / hold
  FF), skew across the hierarchy 71.6 ps, insertion to a tile flop 401.1 ps;
- views against flat 11.3 ps; SLVT share 3.7% (top) and 14.1% (tile);
  idle power 1.35% of full load; the top's LEF equal to release 1.3's
  (outline and 246 pins, and byte for byte);
- scan shift through both tile chains and all 17 top chains; the four-state
  reset simulation of the twice-patched RTL (400 cycles, 0 errors); link
  latency 17 cycles.

What stays open
---------------

- ``u_est_ram[4]`` and ``[5]`` are clocked 19.6 and 19.9 ps later than in
  release 1.3, over the 15 ps target, for the cause above.
- Setup at the curve store's enable is +13.4 ps, hold at ``u_gram``'s scan
  hops +6.8 ps; both pass, and both are thinner than release 1.3's.
- The mutant tally (pending row ``musca_top_lp_eco:mutants:all``).
