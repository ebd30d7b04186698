r04: coverage and mutants
=========================

The sign-off command's coverage and mutant checks ran on both benches (the
top-level bench and the reset bench) at commit 1077b59, then again after two
better tests.

::

    PASS  coverage     3 of 3 items passed, 141 s
            note: lines: 98.8% by the design's own bench alone
            note: branches: 97.8% by the design's own bench alone
    FAIL  mutants      1 of 2 items passed, 621 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

Of the five survivors over all modules, one was a stuck bit of the reference
memory's write mask (``refram_wmask[32]`` at 1). The registers run wrote the
two points of a word in order, low half first, so a mask that leaked into the
high half was always overwritten by the next write. The run now rewrites
each half alone while the other holds and reads every point back after each
pass. A second survivor made the full flag of channel 0's trigger FIFO wrong.
No case queued records on channel 0, so we added ``flood0``, the flood case
on channel 0 with exact hits. After both (commit 27ef659):

::

    PASS  bench        16 of 16 items passed, 105 s
    PASS  mutants      2 of 2 items passed, 395 s

.. list-table::
   :header-rows: 1

   * - figure
     - 1077b59
     - 27ef659
   * - mutants caught, all modules
     - 25 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 16 of 20
   * - lines, branches covered
     - 98.8%, 97.8%
     - not rerun (no RTL change)

The full-flag mutant of channel 0 still survives with ``flood0``: its bursts
of four never fill the FIFO while the flag is wrong in a way the counts
would show, because a record that is refused is counted as an overflow and
the bench accepts received + drops + overflows. The other survivors are a
reset value of the correlator's base index (``x_base``, loaded before use),
the pending settings register loaded every cycle (``load`` stuck at 1, seen
only if the applied registers change between an apply and its toggle), the
gain slot select in the engine, and four in control logic (the reset values
of ``rd_ahb`` and ``x_inject``, the point buffer's release condition, and the
bank select of the settings load). Each still needs a better test. They are
listed, not answered.
