.. ============================================================================
.. r19_eco_buffer_peak.rst -- BUFFER_PEAK functional ECO on release 1.0.1
.. ============================================================================

=========================================================
R19 Release 1.1: the BUFFER_PEAK ECO on release 1.0.1
=========================================================

Run R19 builds release 1.1, the ``BUFFER_PEAK`` register of the interface
datasheet (section 7.2), as a functional ECO on the final database of
release 1.0.1 (run R18's build of commit 76435b1). It ran by ``make`` on
that build, with ``THREADS=8`` and ``-o build/passes/eco.status`` so that
release 1.0.1's passes were not run again, at commit @@COMMIT. It is no run
from a fresh clone, and so no release run.

1 The patch
-----------

``eco/buffer_peak.patch`` holds the RTL change (``ilkrx_pkg`` and
``ilkrx_regs``) and the testbench change. The testbench checks the peak
after a backlog built with ``seg_ready`` low and drained, a full buffer
(bit 7), a clear on an empty and on a full buffer, a clear in a cycle of a
rising stream (the register then reads the occupancy of that cycle), each
reset alone in mid-traffic, and a read at the first access that the
datasheet allows after each reset. The cases sit in the existing runs
(``stall``, ``overflow``, ``registers``, ``core_reset`` and ``apb_reset``),
since ``signoff`` takes twelve runs at most. Offset 0x02C left the list of
unmapped addresses of the ``registers`` run.

.. table:: Checks of the patch

   =============================================  ==============================================
   Check                                          Result
   =============================================  ==============================================
   Bench on the patched RTL (``make bench-peak``)  16 of 16 items, all twelve runs pass
   Own mutation check of the new logic            54 of 54 mutants caught; five listed as
                                                  equivalent and not run
   Same check with release 1.0.1's bench          Survivors reported, exit 1 (planted fault
                                                  ``peak_bench_release``)
   =============================================  ==============================================

One listed mutant is weaker than equivalent: a clear that loads 0 in place
of the occupancy reads differently for one ``clk`` cycle only, which no APB
read can sample, since the bridge needs three to five ``pclk`` cycles an
access. It is listed with that reason and not run.

2 The cones
-----------

``eco/cone.py`` reads the released synthesized netlist and the synthesis of
the patched RTL (56,133 cells against 55,658; ABC's flat run changes the
structure throughout). The changed registers are the nine new ones and
every register whose new fan-in cone reads one of them, which gave
``access_rdata[7:0]``. Their cones hold 945 gates and 803 buffers, read 542
nets of the release and drive 1,757 nets. The gates and the nine flops are
copied; the buffers are left to the repair of the routed block.

@@CONES

3 Placement, clock and scan
---------------------------

@@PLACE

4 Routing
---------

@@ROUTE

5 Repair on the routed block
----------------------------

@@REPAIR

6 Sign-off
----------

@@SIGNOFF

7 The ECO's figures
-------------------

@@GOALS

8 Not checked
-------------

@@NOTCHECKED
