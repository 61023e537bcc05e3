Revision 1.3 testbench: exact timeout, quiet-wait and AFE_READY checks
======================================================================

The metal change's testbench patch of commit 0b68537 had widened three checks, because the burst timeout's cycle was read two ways. Its scoreboard followed an early and a late quiet wait, left STATUS.QUIET_WAIT unjudged in the cycles where the two differed, and accepted AFE_READY's ``irq`` anywhere from the early count's edge + 3 to the late count's. The interface now gives one cycle, the design's: a burst that is not complete BURST_TIMEOUT + 1 cycles after ``afe_convert`` is closed, and the locked scoreboard sets its deadline there. With one reading left, the widened checks were weaker than the specification: a one-cycle error of the timeout, of QUIET_WAIT or of AFE_READY in either direction passed them, and no other run puts a beat on either cycle.

Commit 310e94f restores one count from the stated cycle, judges QUIET_WAIT at every STATUS read, and expects ``irq`` exactly one control cycle after the edge that sets AFE_READY. ``test=afe_errors`` gains a frame at N = 1 with BURST_TIMEOUT 1024 and AFE_QUIET 41. In line 2 the 128th beat comes in cycle convert + 1024, is taken and completes the row, and no counter moves. In line 5 it comes in convert + 1025 and is dropped and counted, beat 127 comes out as zeros with the row flag, and TIMEOUT_COUNT, STATUS_IRQ.TIMEOUT and DROP follow. QUIET_WAIT is read at the timeout cycle and at the wait's end, and AFE_QUIET is odd so that a close one cycle off changes one of the two reads in either clock phase.

Scratch copies of the patched RTL were run with ``--only design,bench`` at 4 threads. "Early" closes the burst BURST_TIMEOUT cycles after the convert, "late" BURST_TIMEOUT + 2.

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - Result and first failure
   * - Restored
     - patched (``make metal_function``)
     - PASS, 16 of 16
   * - Locked
     - ``rtl/``
     - PASS, 16 of 16
   * - Restored
     - early
     - ``test=afe_errors`` fails: ``register STATUS reads 0x00000011 in core cycle 82691, QUIET_WAIT expected 0``
   * - Restored
     - late
     - ``test=afe_errors`` fails: ``irq still low in core cycle 4901, expected high from core cycle 4900 (wait ended in cycle 4895)``
   * - Widened (as at commit 7071f40)
     - early, late
     - both PASS
   * - Widened, with the directed case
     - patched, early, late
     - PASS on the patched RTL; ``test=afe_errors`` fails on both scratch copies

With the error limit raised, the late copy fails the exact ``irq`` check, the QUIET_WAIT judge and the directed case, and the early copy the QUIET_WAIT judge and the directed case.

What this leaves unchecked:

- The exact ``irq`` check does not fail on the early copy. A wait that ends one cycle early moves AFE_READY to another control edge in one clock phase only, and the bench's timeouts fall in the other. The QUIET_WAIT reads catch that fault instead.
- The directed case cannot fail on the unmodified RTL with the widened patch, because the locked scoreboard already closes the burst in the design's cycle. It fails once the RTL is one cycle off, in either direction.
- A core reset asserted after a wait has ended, but before the control edge that sets AFE_READY, still has no check.

The twelve runs simulate 14.21 ms together against 13.80 ms before the patch; mutants 29 of 30 and 18 of 20 in control logic, coverage 99.6% of lines and 98.7% of branches.
