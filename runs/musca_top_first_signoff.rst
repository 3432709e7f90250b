musca_top: first whole sign-off
===============================

The first whole run of the sign-off command on the routed top (commit
7937a7b, 47 minutes with eight cores) passed 22 checks, among them slack in
both modes at every corner, clocks, electrical, routing, LVS, DRC, power and
IR drop (0.76% on VDD), and failed eight:

.. code-block:: text

   FAIL  structure   16 nets with drivers that can fight: scan_out[0], scan_out[10], ...
   FAIL  crossings   119 crossings with no [[crossing]] entry: cfg_addr[3] (asynchronous)
                     to u_regs.access_select[9] (clk), ...
   FAIL  equiv       16 of 6744 macro inputs differ: u_tile[9].u_tile/scan_in[0], ...
   FAIL  rtl         16 of 6744 macro inputs differ from the RTL (the same pins)
   FAIL  gatesim     fails from seed1, seed3, ones: cfg_ack rose without a request
   FAIL  mutants     25 of 30 caught (at least 85%)
   FAIL  levels      the tile has no whole run of its own yet
   ERROR record      runs/signoff.csv has no row for musca_top

Causes and fixes:

* The scan stitching had put a few of the column's flops ahead of each tile's
  ``scan_in``, so in function the tiles' scan inputs carried a flop's output
  where the RTL has the port. Equivalence compares macro inputs, so both
  checks failed on all sixteen. The tiles' scan inputs now stay on their
  ports, and the column's flops follow the tiles in each chain. The func
  timing of that port path is cut in the constraints, as before.
* The tile's output net kept the name of the ``scan_out`` port after the port
  was moved to the chain's last flop, and the netlist writer joined the two.
  The stitching script now renames it.
* The register port's crossings (request and acknowledge synchronizers, the
  held address and data, the read data captured on the acknowledge) are now
  listed in the top's configuration with their schemes.
* From a random start, ``cfg_ack`` holds a random value until the first
  ``clk_cfg`` edge with ``rst_cfg_n`` low acts. The port checker judged it at
  that very edge. It now judges ``cfg_ack`` only at edges with ``rst_cfg_n``
  high, as the function notes ask ("judge no output before reset has acted").
* The mutant tally stands open (see ``signoff/pending``).

Not changed by this run: the layout, timing and power results, which passed.
