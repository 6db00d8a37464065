Own checks on faulty inputs
===========================

Besides sign-off, the project keeps checks of its own; three of them are listed first. We ran each of them on the placed or synthesized
design and on a faulty copy made for the purpose, so that every check has been seen to fail once. The checks
were not changed. The faulty copies and the logs are in ``build/own_checks/``, and the good placed database
(``build/flow_part/results/asap7/btu_part/base/3_place.odb``) was only read.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Faulty input
     - Good input
     - Faulty input
   * - ``scripts/check_floorplan.tcl``
     - partition utilization 52% within 2 points, bank-pair channels of at most 12 um, routing layers, pins,
       macro keep-outs and scan chains
     - core narrowed, one table macro moved, configuration with M6
     - PASS
     - FAIL (each case)
   * - ``scripts/check_vt_share.tcl``
     - SLVT at most 35% of the standard cells
     - every second LVT and RVT cell swapped to SLVT
     - PASS
     - FAIL
   * - ``scripts/check_memories.py``
     - every memory instance is a shape of the release, and the level has its number of them
     - the test case with a withdrawn 256x128 shape
     - PASS
     - FAIL

Faulty databases
----------------

Each faulty database was written by ``openroad -threads 1`` from the good one (``read_db``, one change,
``write_db``):

- Utilization: the core was narrowed from 190.08 um to 173.88 um wide, with its east edge moved from 192.24 um
  to 176.04 um.
  ``$block setCoreArea [odb::Rect x 2160 2160 176040 174960]``
- Channel: the high macro of bank 2 was moved 4.32 um east, from 27.52 um to 31.84 um, which widens the
  pair's channel from 8.64 um to 12.96 um. The macro is FIRM, so it was set to PLACED for the move and set
  back to FIRM afterwards.
  ``$macro setLocation [expr {$x + 4320}] $y``
- SLVT: every second cell on an ``_ASAP7_75t_L`` or ``_ASAP7_75t_R`` master, taps left out, was swapped to
  the ``_ASAP7_75t_SL`` master of the same name. This swapped 33,377 of 66,755 cells.
  ``$inst swapMaster [$db findMaster ${stem}SL]``

For the routing-layer rule, a copy of ``flow/btu_part/config.mk`` was given ``MAX_ROUTING_LAYER = M6``.

Floorplan check
---------------

The command is the one in the ``check-floorplan-part`` target, with the thread count pinned::

    CHECK_LEVEL=btu_part CHECK_ODB=<database> CHECK_CONFIG=<config> \
        openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

On the good database with ``flow/btu_part/config.mk`` it exits 0::

    utilization 50.8% (cells 11079 um2, macros 5618 um2, core 32846 um2)
    chain 0 on clk_core: 3488 flops
    ...
    PASS btu_part: floorplan and scan targets

With the narrowed core it exits 1::

    utilization 55.6% (cells 11079 um2, macros 5618 um2, core 30046 um2)
    FAIL utilization 55.6%, not 52% within 2 points
    ...
    FAIL btu_part: 1 misses of the floorplan and scan targets

With the moved macro it exits 1::

    FAIL bank 2 pair does not face across a channel of at most 12 um (12.96 um)
    FAIL _067919_ lies within 1.08 um of macro u_table.g_bank\[2\].u_high.u_macro
    ...
    FAIL btu_part: 420 misses of the floorplan and scan targets

The moved macro now covers standard cells that were placed east of it, so the same run also printed 419
keep-out misses. They are real misses of the faulty database.

With the M6 configuration and the good database it exits 1::

    FAIL MAX_ROUTING_LAYER is 'M6', not M5
    ...
    FAIL btu_part: 1 misses of the floorplan and scan targets

Note that the check reads only ``MAX_ROUTING_LAYER`` from the configuration. Utilization, pins and channels are
measured in the database, so a configuration with another outline cannot fail the check until the flow has run
on it. That is why the utilization case changes the database's core.

SLVT share
----------

The command is the one in the ``check-vt-part`` target, with the thread count pinned::

    CHECK_ODB=<database> openroad -exit -no_splash -threads 1 scripts/check_vt_share.tcl

.. list-table::
   :header-rows: 1

   * - Database
     - Printed
     - Exit
   * - good ``3_place.odb``
     - ``SLVT 4034 of 70789 standard cells, 5.7% (limit 35.0%)`` and ``PASS SLVT share``
     - 0
   * - swapped copy
     - ``SLVT 37411 of 70789 standard cells, 52.8% (limit 35.0%)`` and ``FAIL SLVT share``
     - 1

Memory shapes
-------------

The good netlists are the synthesized ones that the ``memory-check`` target reads. The failing case is the test
netlist, which holds three memories, one of them on the withdrawn shape. It was run with ``--expect 3``, so that
only the shape rule can fail::

    $ python3 scripts/check_memories.py build/flow_part/results/asap7/btu_part/base/1_2_yosys.v --expect 8
    build/flow_part/results/asap7/btu_part/base/1_2_yosys.v: 8 memory instances of fakeram_256x64
    PASS memory shapes
    $ python3 scripts/check_memories.py build/flow_top/results/asap7/btu/base/1_2_yosys.v --expect 12
    build/flow_top/results/asap7/btu/base/1_2_yosys.v: 12 memory instances of fakeram_256x64, fakeregfile_128x64
    PASS memory shapes
    $ python3 scripts/check_memories.py tests/cases/memcheck/withdrawn_shape.v --expect 3
    FAIL u_bank1: fakeram_256x128 is not a shape of the release
    tests/cases/memcheck/withdrawn_shape.v: 3 memory instances of fakeram_256x128, fakeram_256x64
    (exit 1)

Scan timing (review row S1)
---------------------------

``scripts/flat_timing.sh`` in mode ``scan`` times the whole block flat with the shift clocks and ``scan_en``
free. It reports the scan paths into registers behind a clock gate apart from ``scan_en``'s own paths, and
fails (``NOT MET``) on a scan flop whose clock pin sees no clock. The bad input is a run with
``FLAT_UNCLOCK``, which disconnects the named clock pins in the timer after the netlists are linked; the
report then opens with ``BAD INPUT ON PURPOSE``. Both runs read the routed top before its ECO
(top-route-t3, ``build/flow_top_t3/results/asap7/btu/base``) and the partition of part-eco-7, at the fast
corner only, with ``FLAT_MODES=scan FLAT_CORNERS=fast FLAT_THREADS=2``.

Good input (``build/flat_timing/t3_scan_test``)::

    Scan mode: 70502 scan flops, 316 clock gates, 66225 scan flops
    behind a clock gate
    gated scan paths (SI of gated scan flops): setup worst 5372.1 ps, 0 failing;
      hold worst -8.0 ps, 40 failing
    scan_en's own paths, setup worst: 5022.9 ps
    scan_en's own paths, hold worst: 3.8 ps
    unclocked scan flops: 0
    NOT MET

That layout misses hold at FF by 8.0 ps (109 endpoints, 40 of them gated scan inputs), so this run is NOT MET
on its hold misses; it shows the report's new lines, not a pass.

Bad input, ``FLAT_UNCLOCK='u_ring/ring_out\[0\]$_DFF_P_/CLK'`` (``build/flat_timing/t3_scan_unclock``)::

    BAD INPUT ON PURPOSE: clock pins disconnected: {u_ring/ring_out\[0\]$_DFF_P_/CLK}
    unclocked scan flops: 1
      u_ring/ring_out[0]$_DFF_P_/CLK
    NOT MET

The summary line of that run: ``scan fast 4922.7 0.0 -8.0 0 109 5 NOT MET`` (five unconstrained endpoints,
the flop's own inputs and the paths it launched). A layout with no timing miss and one unclocked scan flop
was not available, so the failure on the unclocked flop alone was not seen apart from the hold misses; the
``unclocked scan flops: 1`` line and the rule that sets ``NOT MET`` on it are what this run shows.

Weaknesses and what was not checked
-----------------------------------

- The SLVT check counts every instance that is not a macro or a tap cell. On a filled database
  (``6_final.odb``) the filler and decap cells would enter the count, and the platform's filler list holds
  cells of all three VTs, so the share would move in either direction. ``3_place.odb`` has no fillers, so the
  figures above are not affected. We propose that the check also skip masters with no signal pins (fillers and
  decaps), as ORFS does before it writes the final netlist. The check was not changed.
- Only the partition's floorplan rules were tried on faulty inputs. The top's rules (spine, partition
  channels, ring pins, scan ports) were not.
- The scan-chain rules of the floorplan check were not tried on a faulty input.
