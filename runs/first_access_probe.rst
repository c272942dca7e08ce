First access after a short core reset
=====================================

The core reset check (Latur-LME verification, Resets) requires the core
register access whose setup phase starts on the first ``pclk`` edge after
``rst_n`` rises to end at once with ``apb_pslverr``. The interface promises
that only after a core reset of at least three ``pclk`` cycles (Latur-LME
interface, Where requests meet). Two probes of the check at e652954 (RTL of
33a58c1) show where the two part.

``first_access_probe.patch`` is the probe's change to the check's bench, a
hand-written diff that is applied with ``git apply`` to a scratch copy and
is not part of the build. It prints each access's outcome and the time of
each fall and rise of ``rst_n`` after the last ``pclk`` edge. Its last hunk
starts reset 11 on the first ``clk`` edge after a ``pclk`` edge and releases
it after four ``clk`` cycles. Both probes ran ``make check-reset
RESET_FILLS=zeros`` (the two-state run with zero fill, seed 1), with the
synthesized netlist of the release 1.8 run, from which the check takes only
the registers that keep their reset.

Printing only
-------------

With the first three hunks, the run passes as in the release run. Each of
the 12 resets after which the check makes the access has a ``pclk`` edge
between its fall and its rise, and each access ends at once. Reset 11, the
shortest, fell 8.382 ns after a ``pclk`` edge and rose 4.689 ns after the
next:

.. code-block:: text

   probe: fall at 252281.599, 8.382 after a pclk edge
   probe: rise at 252287.906, 4.689 after a pclk edge
   probe:  read of 0x020 on the first pclk edge after a reset cut short: pslverr 1 prdata 00000000 waits 0

Reset between two pclk edges
----------------------------

With the whole patch, reset 11 falls 0.992 ns after a ``pclk`` edge and rises
4.6 ns later, before the next edge. The access ends with ``apb_pslverr`` and
0 after one wait state, and the check fails on it:

.. code-block:: text

   probe: fall at 252284.209, 0.992 after a pclk edge
   probe: rise at 252288.776, 5.559 after a pclk edge
   probe:  read of 0x02c on the first pclk edge after a reset cut short: pslverr 1 prdata 00000000 waits 1
   reset: FAIL, fill zeros, seed 1, frame 64x48: ... 1 failures, first:  read of 0x02c on the first pclk edge after a reset cut short: pslverr 1, prdata 00000000, 1 wait states, expected pslverr and 0 at once

The outcome is what the interface allows. The ``pclk`` copy of the core state
falls, in the RTL, on the second ``pclk`` edge after ``rst_n`` falls. After a reset
between two edges it is still high on the edge that ends the access's setup
phase, so the request goes out and the access waits until the copy falls.
The check's rule is therefore stricter than the interface. Seed 1 does not
meet the case, so the check passes, but another seed could fail it on RTL
that meets the interface. The rule is unchanged and the weakness is listed
(README, Open items).
