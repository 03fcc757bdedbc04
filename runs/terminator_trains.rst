Terminator trains
=================

After the RTL freeze, a new protocol-run case sent trains of groups at 100%
valid in which every group opens a 7-word SOP burst on one of channels 160
to 167, whose packets already have segments. Each group then writes a
rule-1 terminator and four segments. Trains of three to seven groups
passed, and the eight-group train failed:

.. code-block:: text

   9462.6 ns: terminator trains, 8 groups
   ERROR 9482.629 ns: segment mismatch
       expected chan 166 sop 0 eop 1 err 1 empty 15 data 0000...
       seen     chan 167 sop 0 eop 1 err 1 empty 15 data 0000...
   ERROR 13473.629 ns: egress did not drain: 4 segments still expected, next chan 167 sop 1 ...

The RTL's own assertions stayed silent. Probes of the writer and the packer
in a scratch simulation showed the slots set aside per group (4, 5, 5, 5, 5,
5, then 1, 4, 1) and the write backlog at the opening word (up to 17). The
FIFO is written at most one entry, four segments, a cycle, so each such
group adds a slot of backlog. The seventh burst, on channel 166, met the
RTL's limit of 16 waiting slots for bursts that need a terminator and was
refused, and its owed terminator followed once 8 or fewer slots waited.
Egress therefore showed 167's terminator and segments where the bench
expected 166's, and 166's terminator after them.

The limit is needed, because such a train outruns the write port, and
refusing the burst keeps the terminator ahead of the channel's next
burst. The fault was in the interface specification, whose rule 6 did not
list the refusal. Rule 6 now does (commits dacb9e1 and e963150), the
design review has row R4-2, and the RTL stays as frozen.

The bench's model tracks the backlog as rule 6 states it. Because the
pipeline's cycle offsets are not part of the rule, a ruling between 14 and
18 waiting slots may go either way, and the model follows what egress
shows there. Outside that band the ruling must match. With the model's
limit set to 12, the protocol run failed with 177 errors, the first at
9405.629 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - After the change
   * - protocol run
     - fail, 8-group train onwards
     - pass
   * - bursts refused behind the backlog in the trains
     - not modelled
     - 5
   * - rulings inside the band
     - not modelled
     - 26
   * - largest backlog seen by the model (slots)
     - not modelled
     - 17
   * - mutants caught, control draw
     - 85%
     - 90% (with the reset slot-map case)

What the trains leave unchecked: most of their rulings fall inside the
band, so they check order, terminators and counters rather than each
ruling. Terminators owed after a refusal for want of room (overflow run)
are still expected at once, not after the backlog falls to 8.

Commit latency was at first not measured while the model followed egress.
Commit b626d50 measures it there too and adds trains closed by a 40-word
burst on an idle channel. The largest latency in the trains is 6 cycles
(8 allowed), and with the limit cut to 5 in a scratch copy the protocol
run failed inside the trains, first at 9526.629 ns. Mutant 23, a lost
commit target, raises one burst's latency from 5 to 8 cycles in those
trains and still survives.

The band is gone. Rule 6 now states how the backlog is counted, the model
rules on every burst from the link, and the drain of owed terminators and
the commit edge of each burst are checked as well (record "Write backlog
and commit cycles").
With the ledger counted that way, the trains of this record meet backlogs
of 0, 5, 10, 11 and up from an empty FIFO, and the first refusal comes at
the tenth group.
