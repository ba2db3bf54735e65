ECO of release 1.1: passes left in CAP_STATUS
=============================================

Release 1.1 puts the averager's pass counter on ``CAP_STATUS[31:16]``
(doc/interface.rst, Capture averager, Pass progress). The RTL change is the
first part of eco/cap_passes.patch: the counter ``pass`` of each averager
becomes a port, and the pair's register slave selects the addressed pin's
counter onto bits 31:16 of a ``CAP_STATUS`` read. It adds no register and no
arithmetic. The routed pair of release 1.0 takes the change as gates, by
eco/cap_passes.tcl (``make eco_cap_passes``), and the top keeps its own
layout and takes the ECO'd pair's GDS and views. Figures below are from the
ECO run at commit 4b8a555 on the release 1.0 database of the build at
c22cd85 (byte for byte the DEF of both levels of the clean release run at
ed225ae), unless a row names another run.

The gates
---------

The script finds the registers by their RTL names and stops if a name
matches no register or more than one. Flops have only QN, so every register
is read inverted.

.. list-table::
   :header-rows: 1

   * - gates
     - cells
     - function
   * - ``ready``
     - NOR2
     - bus reset released and a request pending
   * - ``address_01``, ``address_low``, ``address_high``
     - NOR2, 2 x AND5
     - local address 0x003
   * - ``status_read``
     - AND5
     - a pending read of ``CAP_STATUS``
   * - ``pin_1``, ``select_0_n``, ``select_1_n``
     - INV, 2 x NAND2
     - the addressed pin
   * - ``passes_0`` to ``passes_15``
     - 16 x OAI22
     - the selected counter bit
   * - ``data_16`` to ``data_31``
     - 16 x OR2
     - old read data input, or the counter bit

A read is answered at the edge after its request is taken, and for
``CAP_STATUS`` the slave's done strobe equals ``pending``, so the select is
built from the request registers alone (``pending``, ``write``,
``local_addr``, ``pin``) and the bus reset register. Each OR gate joins the
old input of a read data register, which is 0 for a ``CAP_STATUS`` read, and
the counter bit. Sign-off's equiv check proves the ECO's netlist equal to the
patched RTL's own synthesis, and its rtl check proves it against the patched
RTL.

Steps
-----

- Extract the start layout and time the read data inputs of bits 31:16.
- Take out the fill, record every net's pins, start incremental global
  routing, add the gates and nets, and place each gate at the middle of the
  pins that it joins, the OR gates on their read data registers.
- Lock every start cell and legalize, so only the new cells move.
- Hold every start cell and every net whose pins did not change
  (``set_dont_touch``), then ``repair_design`` and ``repair_timing``, which
  can only size the new cells and buffer new or touched nets. Legalize again.
- Destroy the wires of each net whose pins changed, end the incremental
  global route, and run the detailed router.
- Put the start's fill back except where a new cell stands, and fill the
  remaining gaps with new fill cells (prefix ``eco_cap_passes_FILL_``).
- Extract, report, and write the database, DEF, netlist and SPEF. The stock
  flow's GDS step streams the pair; the top's GDS is merged again with it and
  checked against it (checks/handoff_gds.py).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 41: the 40 gates and one buffer (``load_slew7969``) that
       ``repair_design`` put on ``select_0_n``; repair also made one NAND2 an
       SLVT cell
   * - start cells moved, removed or resized
     - 0 (sign-off's frozen check; fill is not counted)
   * - fill
     - 49 fill cells of the start left out under the new cells, 60 new fill
       cells in the gaps
   * - nets
     - 64 start nets with new pins (16 read data inputs, 32 counter outputs,
       12 address bits, ``write``, ``pin``, ``pending`` and the bus reset)
       and 41 new nets were routed again; the router changed 8 more start
       nets beside them, one a clock net (below). Sign-off counts 113 nets
       rerouted (its frozen check in the make signoff at 8a3ebf6).
   * - router violations
     - 0
   * - where
     - all gates within x 43.0 to 54.0 um, y 146.0 to 182.0 um of the pair,
       between the register slave and the averagers
   * - whole pair, flow's extraction
     - worst setup +12.83 ps and hold +18.46 ps, as release 1.0

.. image:: ../doc/images/txffe_pair_eco_cap_passes.png
   :width: 400

The ECO's gates (highlighted) among the pair's cells, with wires and fill
hidden (``make eco-picture LEVEL=pair``, eco/picture.tcl).

The router changed a few segments of the clock leaf net ``clknet_leaf_4_clk``
at (45.0, 153.9) um to make room. Its buffer, sinks and places are the
start's, as sign-off's frozen clock_tree check requires, but its wire is not
byte for byte the start's.

Slack of the paths through the new gates
----------------------------------------

The worst path through the new gates ends at a read data register, so the
table also gives the worst slack at the inputs of bits 31:16.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS
     - hold, FF
   * - start, bits 31:16 (release 1.0, flow's extraction)
     - +55.1 ps
     - +43.1 ps
   * - gates placed, estimated on placement
     - +26.4 ps
     - +50.7 ps
   * - after repair
     - +26.7 ps
     - +50.7 ps
   * - routed and extracted
     - +14.8 ps
     - +51.1 ps

The worst path after routing runs from ``local_addr[0]`` through the old read
data logic and the new OR gate into ``rb_rdata[17]``. The start had 55.1 ps
there; the OR gate, the extra load on the old input's inverter and the new
gate on ``local_addr[0]`` take 40 ps of it.

Two attempts came before this one (uncommitted, same start):

- The select took the slave's response strobe (the acknowledge register's D
  input) as the sign of a read. That strobe is late, and the path from a
  profile input through the strobe and four new gates missed by 194.4 ps on
  placement; repair brought it to +9.0 ps, and routing to +7.2 ps.
- With the select from the request registers, and the OR gates placed at the
  middle of their pins, placement read -2.6 ps, repair +14.9 ps and the
  routed layout +4.7 ps. Placing the OR gates on their read data registers
  gave +14.8 ps.

The pair's views
----------------

The pair's LEF from the ECO'd layout equals release 1.0's byte for byte. Its
Liberty views at SS, TT and FF hold the same 2,948 arcs. Clock-to-output arcs
of some outputs near the ECO moved, by up to 17 ps at SS (``scan_out[3]``),
16 ps (``stg_data[17]``) and 9 ps (``rb_rdata[18]``), because new wires
couple to their nets: 1,978 nets carry a different capacitance in the ECO's
extraction. The top is timed with these views and, flat, with the ECO's
parasitics.
