Slice route 03: chains restitched by clock net, views with the slice's wires and derates
=========================================================================================

The routed slice of ``slice-route-02`` carried 3,179 hold buffers (1,893 after the tree, 1,286 after global routing),
9% of its cells, and they took its utilization from 56.2% to 59.7%. Its timing views, on which the top was built,
also left out the slice's wires. This run changes both, in the flow only. The RTL is unchanged.

Where the hold buffers went
---------------------------

Each hold buffer of the routed slice was traced forward through the buffers after it to the pins that the chain of
buffers serves:

.. list-table::
   :header-rows: 1

   * - Endpoints served
     - slice-route-02
     - this run
   * - SI pins (scan links)
     - 2,470
     - 182
   * - Logic, then D pins and SRAM inputs
     - 571
     - 581
   * - D pins directly
     - 63
     - 63
   * - Output ports
     - 74
     - 73
   * - SE pins
     - 1
     - 1
   * - All
     - 3,179
     - 900

To see why, the tree stage of ``slice-route-02`` was run again in a scratch session up to its hold repair, and every
endpoint under 20 ps of hold slack at FF was sorted by whether its launching and capturing flops hang on one clock
net (a leaf of the tree, or of a gated branch):

.. code-block:: text

   class             <0    0-6   6-12  12-20  total    (hold slack at FF, ps, before repair)
   SI same leaf       0      0      0   1140   1140
   SI other leaf    356    709    976   2065   4106
   D                130     38    104    166    438
   SRAM pins        165     41     12      6    224

No link within a leaf had under 12 ps, while 2,041 links between leaves were under the route stage's 12 ps margin.
The chains were stitched by location at global placement, before the tree existed, so neighbours in a chain sat on
different leaves at every third link or so (4,749 of 7,403 links). The worst paths before repair were the chain
entries, where the scan port's minimum delay counts from the mean clock arrival and the first flop's clock comes
20 to 25 ps later:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: u_south_rd_skid.out_data[7]$_DFFE_PP_
     157.68   clock network delay (propagated)      <- reference register
     159.24 v u_south_rd_skid.out_data[7]$_DFFE_PP_/SI
     177.77   clock network delay (propagated)      <- capturing flop
       8.00   clock uncertainty
       5.13   library hold time
     -31.66   slack (VIOLATED)

The fix is ``scan_restitch`` (``flow/common/scan_restitch.tcl``), called by the tree stage once the tree is built.
Each chain keeps its ports and its length. The flops are ordered by clock net, the nets in the order that their
flops held in the placed chains, so the chains still run along their bands. The margins stay: 6 ps after the tree
and 12 ps after global routing, since flat timing of a block inside its top reads hold a few ps worse than the
block alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-02
     - this run
   * - Links between clock nets
     - 4,749
     - 593
   * - Hold buffers after the tree / after global route
     - 1,893 / 1,286
     - 683 / 217
   * - Scan wire from flop to flop (placement estimate)
     - 17.8 mm
     - 34.0 mm
   * - Cells in the final netlist, buffers of all kinds
     - 36,358, 5,703
     - 34,080, 3,425
   * - Design area, utilization (OpenROAD)
     - 7,369 um2, 60%
     - 7,203 um2, 58%
   * - Detailed route
     - 21 iterations, 73 min
     - 4 iterations, 81 min (8 threads, while the view work ran beside it)

Views with the slice's wires and derates
----------------------------------------

``flow/slice/abstract.tcl`` extracted parasitics but never read them into the timer, so the views of
``slice-route-02`` carried pin loads only. Three more faults were found while the new views were checked against the
netlist:

- ``write_timing_model`` times the slice without ``set_timing_derate``. The latency in a view is exactly the
  netlist's divided by 0.95 or 1.05, and its setup and hold values lacked what the 5% derates cost each pin.
- The slice SDC's input driver (BUFx2) and 5 fF output load went into every arc, and the top adds its own again.
- A view holds one clock to output an arc, its latest, so hold checks at the top would read it as the earliest as
  well.

``abstract.tcl`` now reads ``6_final.spef`` and refuses to write a view while a loaded net is unannotated. It writes
the view, then times every input pin from each data edge to its worst register check with and without the derates,
and raises the view's setup and hold values by the difference (896 values; at most 39.6 ps at SS, 29.0 at TT, 23.9 at
FF). In a timing-model session the slice SDC sets no driver, no load and no reference-pin budget. The top's SDCs give
the slice cell an early data derate of 0.85, which covers the spread between the view's clock to output and the
slice's earliest (0.874 to 0.892 of it at SS and FF).

``make view-check`` (``scripts/view_check.tcl``) times eleven pins and the clock latency from the view, with the
derates that the top's SDC gives it, and from the netlist and SPEF with the slice's SDC, and fails on a difference
over 5 ps. On this run's views, ``make view-check`` (ps):

.. code-block:: text

   Pin               Check              SS netlist  SS view   FF netlist  FF view
   north_wr_valid    setup slack           840.82    840.82      885.98    885.98
   north_wr_valid    hold slack           -119.19   -119.19     -100.86   -100.86
   south_ret_valid   setup slack           974.93    974.93      966.44    966.44
   south_ret_valid   hold slack           -140.97   -140.97     -107.07   -107.07
   hold              hold slack           -168.39   -168.39     -116.02   -116.02
   core_rst_n        setup slack           461.67    461.67      646.70    646.70
   core_rst_n        hold slack           -133.98   -133.98     -105.21   -105.21
   north_rsp_valid   clock to out max      406.08    406.74      230.47    230.77
   north_rsp_valid   clock to out min      345.60    322.21      200.61    186.13
   event_block       clock to out max      379.95    380.78      220.08    220.56
   core_clk          latency min           162.37    162.37      105.79    105.79
   core_clk          latency max           233.61    233.61      148.36    148.36
   PASS view check ss / ff: every figure within 5.0 ps (clock to out min may read up to 30 ps early)

The views without parasitics (those of ``slice-route-02``) fail the same check with 23 problems at SS, among them a
clock latency of 114.6 to 177.1 ps against the netlist's 162.4 to 233.6 ps and ``core_rst_n`` setup 184 ps too
optimistic. ``abstract.tcl`` given the SPEF of ``slice-route-02``'s build for this run's database stops with "6224
loaded nets of the slice have no parasitics" and writes no view.

One limit stays. The view's setup and hold values are scalars, without the input slew. With a BUFx2 in front of each
pin on both sides, the view read setup up to 14.6 ps better and hold up to 9.9 ps worse than the netlist at SS
(``south_ret_valid``, whose port wire is long). The check therefore times both sides with undriven inputs, and flat
timing across both levels covers the rest.

Sign-off
--------

Commands: ``make slice-final slice-views`` in a second checkout, on the files of commit ``c113667`` (its tree and
route stages ran before the slice SDC gained its timing-model lines, which change nothing outside a timing-model
session), then ``signoff run signoff/rfc_slice.toml -j 3 --record`` (48 minutes at 3 jobs, beside the top's
routing):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rfc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-02
     - this run
   * - Setup slack, func SS / TT / FF (ps)
     - +14.4 / +62.2 / +87.8
     - +12.1 / +63.4 / +88.8
   * - Hold slack, SS / TT / FF, both modes (ps)
     - +17.8 / +11.1 / +5.7
     - +18.6 / +10.0 / +3.5
   * - Cell area, utilization (sign-off)
     - 5,633 um2, 59.7%
     - 5,467 um2, 58.4%
   * - Placed cells
     - 36,358
     - 34,080
   * - Wire length
     - 204.0 mm
     - 215.4 mm
   * - Clock latency, skew, slew (SS)
     - 262 ps, 58 ps, 20.5 ps
     - 261 ps, 57 ps, 21.0 ps
   * - Static drop, worst rail
     - 0.241%
     - 0.241%
   * - Power on the workload
     - 31.2 mW
     - 31.2 mW (leakage 0.43 mW)

The hold margin at FF fell from 5.7 to 3.5 ps. The worst three paths start at ports (``south_ret_tag[2]`` to
``south_ret_tag_q[2]``, ``north_wr_addr[10]`` into the north skid buffer) or end at an SRAM address pin, none at an SI
pin. The port paths count from the budget's reference register, so in the top they take the spine's real clock to
output and wire instead. Flat timing decides whether 3.5 ps is enough (``top-route-03``).
