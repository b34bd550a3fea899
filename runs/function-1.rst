function-1: the partition's own bench and the second mutant draw
=================================================================

The partition's function checks ran only the top's bench, through
``dut.u_channel0``. Two behaviours of the partition cannot be reached
from the top's pins. The first is the second write guard, because the
top refuses every link write to a page in use before it is sent. The
second is the clearing of the valid pipeline when the partition's clock
restarts, because the top drains a channel before it stops the clock.
The guard's line stood in a coverage exclusion, and the mutant that
removes the restart clear survived the second draw (``--seed 2``).

We wrote a bench of ``dpd_channel`` at its own pins,
``tb/dpd_channel_tb.sv``, from the interface specification (sections
Partition ports and Write link) and the specification (sections
Datapath, Pipeline, Page protection, Channel enable and Resets). The
reference model checks ``out_valid``, ``out_i`` and ``out_q`` at every
edge, ``link_out`` against the beat taken one edge before (valid low for
a beat taken in reset), and ``write_dropped`` against the guard's rule.
It is an ``[[extra_bench]]`` of the partition's sign-off configuration,
so it counts for coverage and mutants, but not for the bench check, gate
simulation or a release. The coverage exclusion of the guard is gone from
the partition's configuration. The top's keeps it, since the top's bench
still cannot reach the line.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=guard``
     - A data beat whose page was on ``in_page`` at the beat's edge or
       the five before it is dropped, ``write_dropped`` rises within two
       edges and stays set through later writes until a main reset, the
       word keeps its value and the pointer still advances. A page last
       seen six edges before is written. Words from 0x180 are never
       guarded, beats for another channel change nothing, broadcast beats
       and threshold words are guarded, and the pointer wraps from 0x1FF
       to 0x000.
   * - ``+test=restart``
     - The clock stopped with samples in flight for 1 to 40 cycles, then
       restarted with four starting cycles: no stale sample leaves and
       the history is zero. A page written while the clock is stopped,
       zero with valid low while off after a drain, a main reset with
       beats in it (lost, ``link_out`` valid low, pointer cleared) and a
       sample and a beat in the first cycle after it, and a main reset
       while the clock is stopped.
   * - ``+test=random +seed=1``, ``+seed=2``
     - Traffic with gaps on changing pages, beats at random words for
       this channel, other channels and broadcast, drops, stops and
       restarts, and main resets, with ``chan_id`` 4 and 7.

Each run was seen to fail on copies of the RTL in the build folder with
one fault each: the guard removed, only the write of a dropped beat kept
(the top's survivor 7 below), a window of five stages, the pointer held
on a dropped beat, ``write_dropped`` not sticky, words from 0x180
guarded, the hop register kept in reset, and the restart clear removed.
Each fault failed at least one of the four runs.

The specification leaves two points open, which the bench does not rely
on. It does not say whether a cycle with ``in_valid`` low, or with the
clock stopped, puts its page in the guard's window (the RTL compares
``in_page`` of every edge of the free-running clock), so the bench leaves
out beats that only such cycles would guard. It does not give the cycle
in which ``write_dropped`` rises, so the bench allows two edges.

Results on the working tree of commit "Partition inputs: timed with a
150-ps late edge ...", with the partition's RTL unchanged:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - partition bench, 11 runs of the top's bench
     - pass
     - pass
   * - partition coverage, lines
     - 163 of 163, 2 points excluded
     - 165 of 165, no exclusion; 98.8% by the top's bench alone
   * - partition coverage, branches
     - 33 of 33
     - 35 of 35; 97.1% by the top's bench alone
   * - partition mutants, ``--seed 2``
     - 30 of 30, 19 of 20 in control
     - 30 of 30, 20 of 20 in control
   * - partition mutants, first draw
     - 30 of 30, 16 of 20 in control (the top's bench alone, by the
       check's own note)
     - 30 of 30, 20 of 20 in control; the four added kills are all in the
       guard and come from the runs ``guard`` and ``random``
   * - top mutants, ``--seed 2``
     - 28 of 30, 18 of 20 in control
     - unchanged, as no top bench changed

Survivors of the second draw:

.. list-table::
   :header-rows: 1

   * - draw and number
     - change
     - outcome
   * - partition 104, control
     - ``!enable_previous`` stuck at 0, so a restarted clock does not
       clear the valid pipeline
     - caught by the partition bench run ``restart``
   * - top 6
     - ``in_valid`` stuck at 1 in the stage-1 zeroing of ``in_q``
       (``u_channel5``)
     - equivalent: a cycle without a valid sample enters the filter
       history as zero, the register files are read only for a valid
       sample, and the output register gives zero without valid, so no
       output depends on that sample's data
   * - top 7
     - ``page_busy`` stuck at 0 in ``write_accepted`` (``u_channel3``)
     - not reachable from the top's pins, whose link source sends no
       beat to a page in use; caught at the partition's pins by the runs
       ``guard`` and ``random`` (fault copy above)
   * - top 99, control
     - the beat's broadcast bit reloaded in cycles with no beat sent
     - equivalent: no hop decodes a beat with valid low, and every beat
       sent loads the field anew
   * - top 106, control
     - ``command_write`` captured in every cycle but the request's first
     - equivalent under the handshake: the request fields change only
       when a request starts, which waits for the previous acknowledge
       to fall, and ``command_write`` is read only in the check and issue
       states. A register reset that cuts a waiting arm lets a new
       request load the fields while the arm waits, where it is not
       read. A bench trial of that case, with the next request's data
       on the port before the guard ended, passed with the mutant on
