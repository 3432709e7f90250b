Musca-CQI interface
===================

This is what a user sees at the ports and registers of ``musca_top`` and of
the tile ``musca_tile``. It is written to verify from, so every rule that a
testbench needs is stated once here. The arithmetic behind the report is in
the specification.

Top-level ports
---------------

=================  ====  =====  ========  ===========================================
port               dir   bits   clock     use
=================  ====  =====  ========  ===========================================
clk                in    1                compute clock, 904.2 ps
clk_cfg            in    1                register port clock, 4,069 ps, asynchronous
rst_n              in    1      clk       synchronous reset of the clk domain, low
rst_cfg_n          in    1      clk_cfg   synchronous reset of the clk_cfg domain, low
est_valid          in    1      clk       estimate beat offered
est_ready          out   1      clk       estimate beat accepted
est_data           in    96     clk       four samples of one receive antenna
est_last           in    1      clk       last beat of a report
rpt_valid          out   1      clk       report word offered
rpt_ready          in    1      clk       report word accepted
rpt_data           out   32     clk       report word
rpt_last           out   1      clk       last word of a report
cfg_req            in    1      clk_cfg   four-phase request
cfg_we             in    1      clk_cfg   1 for a write
cfg_addr           in    4      clk_cfg   register address
cfg_wdata          in    32     clk_cfg   write data
cfg_ack            out   1      clk_cfg   four-phase acknowledge
cfg_rdata          out   32     clk_cfg   read data, valid while cfg_ack is high
scan_en            in    1                scan shift enable, 0 in function
scan_in            in    17               chain inputs (chain 16 on clk_cfg)
scan_out           out   17               chain outputs
=================  ====  =====  ========  ===========================================

Estimate and report ports are on the west and north edges as the
specification places them. Scan outputs are tied low in the RTL and driven by
the chains after scan insertion.

Estimate stream
---------------

A beat transfers on a rising ``clk`` edge where ``est_valid`` and
``est_ready`` are both high. The source must hold ``est_data`` and
``est_last`` while ``est_valid`` is high and ``est_ready`` low, and may raise
``est_valid`` without waiting for ``est_ready``. ``est_valid`` may fall
before its beat is taken, and that beat is then not taken. ``est_ready`` does
not depend on ``est_valid``.

A report is 1,024 beats, beat ``4t + b`` holding receive antenna ``b`` of tone
``t``, and only beat 1,023 carries ``est_last``. After reset the ingress
fills bank 0 first. It counts beats from 0 after reset and after each
``est_last``:

* ``est_last`` on beat 1,023: the bank is marked full and the next beat is
  beat 0 of the other bank.
* ``est_last`` on any other beat: the beats since the last realignment are
  dropped, the drop count in ``STATUS`` goes up by one (saturating at 255),
  and the next beat is beat 0 of the same bank.
* Beat 1,023 without ``est_last``: the report is dropped in the same way, and
  the ingress discards every further beat through the next ``est_last``,
  then starts again at beat 0 of the same bank.

``est_ready`` is high when the fill bank is free and the clk domain is out of
reset. With both banks full it stays low until the engine releases one, which
happens when the last tone of the bank's report has been read in its last pass.
A held report stream therefore ends in a low ``est_ready``.

Report stream
-------------

A word transfers on a rising ``clk`` edge where ``rpt_valid`` and
``rpt_ready`` are high. ``rpt_valid`` never falls before its word is taken,
and ``rpt_data`` and ``rpt_last`` hold with it, except under ``rst_n``. A
report is five words, ``rpt_last`` on the fifth:

====  ==========  ==========================================================
word  bits        content
====  ==========  ==========================================================
0     [3:0]       wideband CQI
0     [5:4]       modulation of the winner (0 QPSK, 1 16QAM, 2 64QAM)
0     [10:6]      PMI (winner mod 32)
0     [11]        rank indicator (0 rank 1, 1 rank 2)
0     [12]        no hypothesis enabled; all other fields but the sequence
                  number and digest are then 0
0     [23:13]     0
0     [31:24]     sequence number: reports completed since reset, mod 256,
                  so 0 in the first report after reset
1     [4s+3:4s]   CQI of subband s, s = 0 to 7
2     [4s+3:4s]   CQI of subband 8 + s
3     [15:0]      rate of the winner, ``rank * W[m*]``
3     [31:16]     0
4     [31:0]      digest, the sum of the report's 1,024 results mod 2^32
====  ==========  ==========================================================

Reports leave in the order their estimates arrived. A report's first pass
starts only when the formatter is empty, so a held stream stops the passes,
fills both banks and drops ``est_ready``; no result is overwritten and no
report is lost. A report cut by ``rst_n`` is not finished, and the next word
after reset is word 0 of a new report.

Register port
-------------

The port is a four-phase handshake in ``clk_cfg``. The master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and holds all four
until ``cfg_ack`` rises. It then lowers ``cfg_req``, and may start the next
access once ``cfg_ack`` has fallen. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. For a write, ``cfg_rdata`` holds no defined value. The
top registers the request in ``clk_cfg``, passes it to ``clk`` through a
two-stage synchronizer, samples address and data there, performs the access,
and returns the acknowledge through a second synchronizer. An access
takes about ten ``clk_cfg`` cycles, more for a waiting curve write.

====  ===========  ====  ===========  =======================================================
addr  name         kind  reset        content
====  ===========  ====  ===========  =======================================================
0x0   ID           RO    0x4D43511n   [31:8] identifier 0x4D4351, [7:4] revision 1,
                                      [3:0] LANES
0x1   STATUS       RO    0            [7:0] dropped reports, [15:8] reports sent mod 256,
                                      [16] bank 0 full, [17] bank 1 full, [18] tones
                                      being issued: 1 from the start of a report's first
                                      pass (a full bank meets an empty formatter) until
                                      the last tone of the last waiting report leaves the
                                      channel Gram unit, so 1 across reports that run
                                      back to back, and 0 while a finished report's
                                      selection and words are still to come
0x2   NOISE_QPSK   RW    0x0100       [15:0] noise scale N[0]
0x3   NOISE_16QAM  RW    0x0100       [15:0] noise scale N[1]
0x4   NOISE_64QAM  RW    0x0100       [15:0] noise scale N[2]
0x5   MASK_LO      RW    0xFFFFFFFF   hypotheses 0 to 31 enabled
0x6   MASK_HI      RW    0xFFFFFFFF   hypotheses 32 to 63 enabled
0x7   CQI_BACKOFF  RW    0            [7:0] signed back-off in half-dB steps, taken from
                                      each SINR before the thresholds
0x8   CQI_THR0     RW    0x100800F8   THR[1] to THR[4], THR[k] in [8(k-1)+7:8(k-1)]
0x9   CQI_THR1     RW    0x30282018   THR[5] to THR[8]
0xA   CQI_THR2     RW    0x50484038   THR[9] to THR[12]
0xB   CQI_THR3     RW    0x00686058   THR[13] to THR[15]; [31:24] reads 0
0xC   CURVE_ADDR   RW    0            [7:0] curve word address
0xD   CURVE_LO     RW    0            low half of the next curve word
0xE   CURVE_HI     WO    reads 0      writes ``{data, CURVE_LO}`` at CURVE_ADDR, then
                                      CURVE_ADDR goes up by one (mod 256)
====  ===========  ====  ===========  =======================================================

Unused bits and address 0xF read 0, and writes to them and to RO registers
are ignored. The reset thresholds are ``THR[k] = 8k - 16``. With six lanes
ID reads 0x4D435116. How the back-off enters the CQI is in the
specification, section SINR and CQI.

Release 1.0 had no ``CQI_BACKOFF``. Address 0x7 read 0 and ignored writes
there, and ID read 0 in [7:4] (0x4D435106).

Configuration that the datapath uses is shadowed twice (see the
specification). A write takes effect in the register at once and in the
engine from the next report whose first pass word is sent after it. A report
already started keeps the values it started with, through its selection. A
read returns the register, never the copy that a running report uses.

A ``CURVE_HI`` write that the ``clk`` side samples while the selector reads
the curve store waits until the reads end, and is then performed and
acknowledged. The selector reads the curve store in 17 consecutive cycles,
once the report's last pass has been read and the formatter is empty. When
the report stream is held, the formatter empties at the edge that takes the
previous report's last word, and the read phase occupies the 17 cycles from
the first to the 18th ``clk`` edge after that edge. A write can therefore
wait at most 17 ``clk`` cycles.

The ``clk`` side performs an access in one ``clk`` cycle, between the request
and the acknowledge. A read returns the register as it stood in that cycle,
with every field from the same cycle. A field that changes at the end of that
cycle (a ``STATUS`` count, say) shows the change at the next read. A write is
in the register before its acknowledge rises, so a read that starts after it
returns the new value.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one port,
register or store. The last column names the testbench run that checks it, by
its plusargs (``test=NAME``). Every run also checks the transfer rules of the
three ports and their resets, and compares every report word with the
reference model, so a row whose meeting is inside the top is checked through
the report words.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - case
     - outcome
     - run
   * - ingress write and Gram read of the estimate store
     - Never on one SRAM. The ingress writes only a bank that is neither full
       nor in use.
     - ``test=workload`` (each report runs while the next fills the other
       bank)
   * - both estimate banks full
     - ``est_ready`` is low until the running report's bank is released,
       and releases then come one report period apart.
     - ``test=held``, ``test=workload``
   * - estimate stream stalled in mid-report (``est_valid`` low)
     - The ingress waits at any beat, for any time. Nothing is dropped, the
       bank is not marked full, ``est_ready`` stays high while the fill bank
       is free, and the report is the same as without the stall.
     - ``test=overlap`` (report 1 stalls at antenna 2 of tone 100 through
       all of report 0's passes), ``test=held`` (random gaps)
   * - report stream held (``rpt_ready`` low) across pass boundaries
     - The running report finishes its passes and its first word waits with
       ``rpt_valid`` high. The next report's first pass does not start, the
       banks fill and ``est_ready`` falls. Nothing is lost.
     - ``test=held`` (more than two report periods), ``test=overlap`` (with
       the estimate stream stalled)
   * - collector write and selector read of the result store
     - The write goes first, and the read a cycle later.
     - ``test=workload``
   * - two results for one slot
     - Cannot happen, since each slot has one owner.
     - ``test=workload``
   * - next report's results and the current report's result words
     - The selector reads each pass during the next pass, before the same
       pass of the next report is written.
     - ``test=workload``
   * - curve write and selector read of the curve store
     - The write waits until the selector's read phase ends, at most 17
       ``clk`` cycles, and is then performed and acknowledged.
     - ``test=rst_cfg``
   * - configuration written while a report is computed
     - The register changes at once. The engine uses the new value from the
       next report that starts after the write, and the running report keeps
       its copy through its selection.
     - ``test=config`` (``STATUS[18]`` shows tones being issued after each
       group of writes)
   * - ``CQI_BACKOFF`` written while a report is computed
     - The register changes at once. The back-off applies from the first
       report whose first pass word is sent after the write, and the running
       report keeps its copy through its selection. A write at the edge that
       sends a first pass word applies from the report after that one.
     - ECO bench ``test=backoff`` (each back-off written during the report
       before the one it applies to)
   * - ``CQI_BACKOFF`` written while the selector reads the curve store for
       report N
     - Report N keeps its back-off. When report N+1 had started before the
       reads (its bank full and the formatter empty at the end of N's last
       pass), the write applies from N+2. With the report stream held, N+1's
       first pass word goes out during the reads, at the 16th ``clk`` edge
       after the edge that takes report N-1's last word. The write applies
       from N+1 if it is performed before that edge, else from N+2. When
       N+1 starts after the reads, the write applies from N+1.
     - ECO bench ``test=backoff_phase`` (a write during report 1's curve
       reads that report 1 must not use and report 2 must)
   * - ``CQI_BACKOFF`` read while a write to it is on the way
     - Cannot overlap, because the port carries one access at a time. The
       read returns the value of the last write performed before it (0 after
       ``rst_n``), whatever the running report's copies hold.
     - ECO bench ``test=backoff_read`` (read-back after every write, and 24
       reads across ``rst_n``)
   * - register read while the register changes (``STATUS`` counts and bank
       bits)
     - The read returns every field as it stood in one ``clk`` cycle between
       the request and the acknowledge.
     - ``test=overlap`` (drop count rising every cycle)
   * - register written and read back
     - A read that starts after the write's acknowledge returns the written
       value.
     - ``test=first_cycle`` (``NOISE_QPSK``), ``test=rst_cfg``
       (``CURVE_ADDR`` after curve writes)
   * - two register accesses
     - Cannot overlap, because the handshake allows one at a time. Each
       request gets exactly one acknowledge.
     - every run
   * - register request while ``rst_n`` is low
     - Not performed until ``rst_n`` is high, then performed once. A read
       returns the reset value. When the resets overlap, a request that
       ``rst_cfg_n`` cuts while ``rst_n`` is low is never acknowledged, and
       may or may not be performed: it is performed only if ``rst_n`` rises
       before the cut reaches the ``clk`` side.
     - ``test=rst_clk`` (a read raised 10 cycles into a 200-cycle reset is
       acknowledged only after the reset ends); no run overlaps the two
       resets
   * - register request while ``rst_cfg_n`` is low
     - No acknowledge, and ``cfg_ack`` and ``cfg_rdata`` stay 0. A request
       dropped before the reset ends has no effect. One still held when
       ``rst_cfg_n`` rises is a new access, performed and acknowledged once.
     - ``test=overlap`` (a write held 40 ``clk_cfg`` cycles under the
       reset, once each way)

Resets
------

No port accepts a transfer while the logic behind it is in reset. The
``clk`` domain is in reset at every edge at which ``rst_n`` was already
sampled low at the edge before, because the port registers ``rst_n`` first.
``est_ready`` and ``rpt_valid`` are registers reset by the raw ``rst_n``, so
both are low from the first edge at which ``rst_n`` is sampled low. A transfer
can therefore complete at that first edge, while the logic behind the port is
not yet in reset (the reset then discards it), and at no later edge until
``rst_n`` has been sampled high. ``cfg_ack`` and ``cfg_rdata`` are 0 from the
first ``clk_cfg`` edge at which ``rst_cfg_n`` is low. ``rst_n`` must be low
for at least six ``clk`` cycles and ``rst_cfg_n`` for at least two
``clk_cfg`` cycles.

At power-up both resets must be asserted together, with both clocks running,
and ``rst_n`` released at least three ``clk`` cycles after ``rst_cfg_n``. The
``clk`` side of the register port keeps its handshake through ``rst_n`` (see
``rst_n`` alone), so only ``rst_cfg_n`` clears what it holds at power-up. If
``rst_n`` is released earlier, or applied alone with ``clk_cfg`` stopped, an
access left in that state can be performed after reset with no request and
no acknowledge, and write a register. After power-up the resets are
independent: either may be asserted or released first, or alone.

``rst_n`` alone
  The whole ``clk`` domain returns to its reset state: both estimate banks are
  empty, the ingress is at beat 0, the sequencer, tiles, collector, selector
  and formatter are idle, and the registers hold their reset values. A report
  in flight on either stream is abandoned. The estimate source is not reset;
  the beats it sends after reset start a new count at beat 0, so a source that
  resumes in mid-report ends that report with a misplaced ``est_last``, which
  is dropped and counted. The SRAM contents are not reset; the curve store
  keeps its curves.

  The register port's ``clk`` side keeps its handshake (request synchronizer,
  acknowledge and read-data register) through ``rst_n``. An access that was
  already performed keeps its acknowledge, and its read data do not change. An
  access not yet performed waits until ``rst_n`` is high and is then
  performed once, so a read returns the reset value. ``cfg_ack`` rises exactly
  once per access.

  ``est_ready`` rises at the edge that samples ``rst_n`` high, so a beat
  offered in the next cycle is taken at the edge after, as beat 0 of a new
  report. ``rpt_valid`` stays low until a report that started after the reset
  is complete. A register request raised in the first ``clk_cfg`` cycle after
  the reset is performed as usual and reads reset values.

``rst_cfg_n`` alone
  The ``clk_cfg`` side drops its registered request, ``cfg_ack`` and
  ``cfg_rdata``. The master is expected to be reset with it. An access that
  the ``clk`` side had already performed has taken effect. One that it had
  sampled but not finished (a curve write waiting for the selector) is
  finished without an acknowledge. While ``rst_n`` is high, the ``clk`` side
  samples a request within four ``clk`` cycles of the ``clk_cfg`` edge that
  registered it, which is less than one ``clk_cfg`` cycle. Every request
  registered before the reset acts is therefore performed, without an
  acknowledge. A new request after the reset is a new access and gets only
  its own acknowledge, and never one left from before. A read cut by the
  reset is never acknowledged, and the next read returns its own register.

  The ``clk`` domain does not see ``rst_cfg_n``. The engine goes on,
  ``est_ready`` and ``rpt_valid`` keep their values, and a beat or report
  word offered during the reset or in the first ``clk`` cycle after it is
  taken as usual. A request raised in the first ``clk_cfg`` cycle after the
  reset is performed and acknowledged as usual.

Each reset is tested alone, in mid-traffic, with a transfer on each port in
the first cycle after it ends:

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - case
     - outcome
     - run
   * - ``rst_n`` while a report is computed and the next one arrives, with
       a register read in flight
     - Both reports are abandoned. The resumed estimate report is dropped and
       counted, and no result from before the reset reaches a later report.
       The read is acknowledged once, with the old or the reset value.
     - ``test=rst_clk``
   * - ``rst_n`` after two words of a report on the report stream, with a
       register read raised during the reset
     - The report's other words are never offered, and the next word is word
       0 of a new report. The read is acknowledged after ``rst_n`` rises and
       returns the reset value.
     - ``test=rst_clk``
   * - first cycle after ``rst_n``
     - A beat offered then is taken at the next edge, as beat 0. No report
       word is offered. A register read returns the reset value.
     - ``test=first_cycle``
   * - ``rst_cfg_n`` with a register write in flight, or a curve write
       waiting for the selector
     - No acknowledge. The write has taken effect, and a read in the first
       ``clk_cfg`` cycle after the reset shows it.
     - ``test=rst_cfg``
   * - ``rst_cfg_n`` with a register read in flight, while beats flow and a
       report word waits
     - The read is never acknowledged. ``est_ready`` stays high throughout. A
       beat and a report word offered in the first ``clk`` cycle after the
       reset are both taken, and a read raised in the first ``clk_cfg`` cycle
       returns its own register.
     - ``test=overlap``
   * - ``rst_cfg_n`` between accesses while a report runs
     - A write and its read back from the first ``clk_cfg`` cycle after the
       reset behave as usual.
     - ``test=first_cycle``

The tile
--------

=========  ====  =====  ====================================================
port       dir   bits   use
=========  ====  =====  ====================================================
clk        in    1      clock, from the top's tree
rst_n      in    1      synchronous reset from the top's reset pipeline, low
link_in    in    351    link from the previous tile or the head register
link_out   out   351    link to the next tile or the tail register
scan_en    in    1      scan shift enable
scan_in    in    2      chain inputs
scan_out   out   2      chain outputs
=========  ====  =====  ====================================================

``link_out`` is a register of ``link_in`` with the position field plus one and
the tile's result in a slot that it owns. The link's fields and rules are in
the specification.
