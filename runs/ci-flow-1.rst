CI flow stage 1
===============

``make ci-flow`` runs ``toe_slice`` from synthesis through global placement on four cores in
``build/ci/flow/toe_slice``, then holds the database to its constraints, macros and supplies
(``flow/check_placed.tcl``) and to the floorplan targets (``flow/check_floorplan.tcl``). This run used
the slice RTL as it stood at 21:38 UTC with ``WINDOW_DEPTH`` 6 given on make's command line. It took
18 minutes with another placement sharing the machine. The stages alone took 12 (synthesis 4, floorplan
2.5, global placement 6).

The first attempt failed on two faults of the flow, which were fixed before this run.

* The flow's SDC frees ``scan_en`` so that shift paths get hold repair, but gave it no input delay, so
  every scan flop's SE pin was an unconstrained endpoint (``There are 5963 unconstrained endpoints``).
  ``flow/toe_slice/flow.sdc`` and ``flow/toe_top/flow.sdc`` now give it the budget of the other control
  inputs.
* Port and timing buffers added in global placement had no supply connection (5,468 pins), because
  ORFS runs ``global_connect`` again only in the final report. A hook after global placement
  (``flow/hooks/supply_connect.tcl``) now connects them.

The floorplan check also counted 306 unlegalized cells in macro keep-outs. After global placement it now
checks the rows against the keep-outs and leaves the cells to the legalized database.

::

    ok    check_setup is clean
    ok    5 macros checked
    0 failures
    ok    no row in a macro keep-out
    ok    31299 cells not yet legalized, so cells in keep-outs are not judged
    ok    utilization 53.6% (start target 54%)
    0 misses

Each check was seen to fail once on a scratch copy of the database or of the SDC (the global-placement
database of slice placement 2, with its supplies connected):

=====================================================  ===================================================
bad input                                              result
=====================================================  ===================================================
SDC line naming a missing port (``st_no_such_port``)   ``FAIL  SDC: [WARNING STA-0366] port 'st_no_such_port' not found.``
input delay of ``scan_in[*]`` removed                  ``There are 8 input ports missing set_input_delay``, FAIL
output delay of ``scan_out[*]`` removed                ``There are 8 unconstrained endpoints``, FAIL
queue SRAM turned to R90                               ``stands in R90``, off the row grid, outside the core
queue SRAM moved by 10 nm                              ``is off the row grid``
queue SRAM moved onto its neighbour                    ``overlaps g_queue[1].u_queue/u_sram/u_ram``
queue SRAM's VDD pin disconnected                      ``u_ram/VDD is not on the supply grid``
=====================================================  ===================================================

Each bad input gave exit status 2 from make and no other failure. The shift-mode SDC is not read here,
because OpenSTA passes no edge through an ICG whose SE is held at 1, so the gated registers would count
as unconstrained. ``make ci-early`` judges both modes through sign-off.
