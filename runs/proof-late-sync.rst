Proof of the reset handshake with late synchronizer inputs
==========================================================

The configuration crossing carries every bit through a two-flop
synchronizer, and the crossing's paths are bounded at one core period.
The first stage can therefore miss a change that was launched less than
one core period before its edge, and take it one edge later. The top's
proofs take every synchronizer as ideal. This proof holds the crossing
alone at the exact clock ratio of each grade, lets every first stage be
late, and checks the reset handshake, the FIFO and the reply toggle
(``formal/late_crossing.sv``, ``formal/late_crossing.sby``, ``make
proof-late``).

Model of lateness
-----------------

The first stage of each synchronizer is cut from the crossing and kept
in the harness, where a free input chooses, bit by bit and at every edge,
whether the bit is late.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - synchronizers
     - a late bit takes
     - when
   * - core side (write pointer, ``bus_request``, ``bus_ack``)
     - the value that its bus register held before the last bus edge
     - at the first core edge after a bus edge only, which is the only
       core edge that can come within one core period of the launch. The
       second core edge always takes the new value, so a change is late by
       at most one edge
   * - bus side (read pointer, ``core_request``, ``core_ack``, reply
       toggle)
     - the value that its core register held before the last core edge
     - at every bus edge, since the last core edge always lies within one
       core period of it. A bus period holds at least two core edges, so a
       change is late by at most one bus edge

A late bit takes a value that its source really held. A stage that kept
its own old value instead would be wrong on the bus side, because the
read pointer can step twice in one bus period: bits mixed from two
samples two steps apart can make a Gray value behind both, such as 0 from
1 and 3. The model also lets a bus-side bit be late when a core edge
coincides with the bus edge, the boundary case of exactly one core
period. The third-edge case of the interface specification (section Frame
swap) is in the harness (``SETTLE_LATE``) but was not run.

Harness
-------

The crossing is instantiated alone. Its eight slots are cut points, so
the FIFO's data is free and plays no part, and ``walk_done``, ``push``
and the register block's ``reply_valid`` are free inputs under two rules:
a push only while ``not_full``, as the AHB slave does, and a reply only
when no reply is owed. The clocks come from ``clock_ratio`` with the
periods of each grade. Each reset is low from the start and then stays low
for at least ``RESET_CYCLES`` edges of its own clock (16, or 1 and 2 for
the question below), and may come again at any edge after its release.
The core reset drives the crossing's ``core_rst_n`` directly, which the
top takes from the register beside the pin.

At power-up the first core reset must still be seen at two core edges
after the first bus edge (``POWER_UP_LEAD``). The run without this rule is
the listed miss below.

Claims
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - part
     - claims
   * - handshake
     - the write pointer is never cleared while the core side runs, nor
       the read pointer while the bus side runs; a side resumes only once
       it has seen the other side stopped since it stopped itself, with
       both pointers and both views of them clear (the core side may find
       the write pointer moved when the bus side has resumed first)
   * - FIFO
     - for a slot chosen freely: no pop reads it unless the bus side has
       written it since the last clear and it has not been popped since;
       no write overwrites an unread word; no clear drops a word that was
       written while the core side ran, unless a reset has come since
   * - reply
     - the bus side takes a reply while running only when the core side
       owes one, given after the last clear of the toggle and the last
       bus reset
   * - resumption
     - both sides run within a bound after both resets end: not decided
       (section Not checked)

The handshake and FIFO parts also hold strengthening invariants, which
the prover shows along with the claims: while the core side runs, the
acknowledgement and the core request are gone from every stage, and while
either side runs the pointers follow their Gray copies, the core's view of
the write pointer lies between the two pointers, and the watched slot is
unread exactly when it lies between them.

Results
-------

The proofs use ABC's PDR and the runs that must fail its BMC, on a build
machine that other jobs kept at a load of about 9. The reply proofs and
the runs that must fail went through ``make``. The handshake and FIFO
proofs were tried by hand in three forms, on the harness of this change
with the parameters named, at 2,500/1,000 only, since none of them
decided there. Earlier forms of the same claims, the handshake's with a
flag for a time at which both sides were quiet and the FIFO's with all
eight slots tracked, gave no answer in 25 and 19 minutes.

.. list-table::
   :header-rows: 1
   :widths: 26 14 36 24

   * - run
     - ratio
     - result
     - time
   * - reply (``proof-late-reply-ratio2.5``)
     - 2,500/1,000
     - proved
     - 335 s, and 768 s in the full run below; an earlier run beside
       three other proofs hit a time-out of 1,200 s
   * - reply (``proof-late-reply-ratio2.125``)
     - 2,500/1,176
     - proved
     - 1,616 s, over the 20 minutes aimed at
   * - handshake, attempt 1: claims only, all seven synchronizers late
     - 2,500/1,000
     - the read pointer's clear proved; the write pointer's clear and
       both resumptions open at frame 39
     - stopped at 17 min
   * - handshake, attempt 2: with the strengthening invariants
     - 2,500/1,000
     - both clears and two of the three invariants proved; both
       resumptions open at frame 41
     - stopped at 22 min
   * - handshake, attempt 3: only ``core_request``, ``core_ack``,
       ``bus_request`` and ``bus_ack`` late, with the invariants
     - 2,500/1,000
     - the three invariants and both clears proved in 14 min; both
       resumptions open at frame 36
     - stopped at 20 min
   * - FIFO, attempt 1: claims only
     - 2,500/1,000
     - both claims on clears proved; the pop and the overwrite open at
       frame 23
     - stopped at 14 min
   * - FIFO, attempt 2: with the invariants
     - 2,500/1,000
     - both claims on clears proved; the pop, the overwrite and the five
       invariants open at frame 42
     - stopped at 18 min
   * - FIFO, attempt 3: only the two pointers late, with the invariants
     - 2,500/1,000
     - both claims on clears proved; the pop, the overwrite and the five
       invariants open at frame 27
     - stopped at 19 min

The runs that must fail end as they should, each on a claim of its part
and not on an invariant (the invariants are left out of these runs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - run (``make proof-late-...``)
     - claim that fails
     - 2,500/1,000
     - 2,500/1,176
   * - ``handshake_run_early``: core side runs while ``bus_ack_seen``
     - write pointer cleared while the core side runs
     - step 96, 79 s
     - step 82, 64 s
   * - ``fifo_early_pop``: core side pops while it is stopped
     - pop of a slot that holds no unread word
     - step 3, 1 s
     - step 3, 1 s
   * - ``reply_early_ack``: ``bus_ack`` drops before the cleared toggle
       has arrived
     - reply taken while none is owed
     - step 111, 62 s
     - step 95, 45 s

The times are from one run of these targets with ``make -j2``. A full
``make -j4 proof-late`` gave the same 14 results and proved both reply
parts, the one at 2,500/1,176 in 1,683 s, and ended in 28 minutes. A write
pointer kept in binary was tried first as the FIFO's damaged copy. Its
counterexample would need the bus reset at power-up and two writes, and
BMC reached step 121 in 17 minutes without one, so the copy was
replaced. Of the failures in this record, only the power-up run's is known
to need a late bit.

Resets of one or two cycles
---------------------------

The handshake needs a minimum reset length, with or without late inputs.
With resets of one or two cycles allowed, both the handshake and the FIFO
part end on counterexamples at both ratios. The same four runs with every
synchronizer ideal (``LATE_SYNCS`` = 0, run by hand at 2,500/1,000) fail
as well: the handshake at steps 34 and 38, the FIFO at steps 45 and 46.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - run
     - claim that fails
     - 2,500/1,000
     - 2,500/1,176
   * - ``handshake_reset1``
     - read pointer cleared while the bus side runs
     - step 30, 5 s
     - step 27, 3 s
   * - ``handshake_reset2``
     - as above
     - step 36, 11 s
     - step 32, 4 s
   * - ``fifo_reset1``
     - kept write dropped by a clear of the write pointer
     - step 40, 13 s
     - step 35, 6 s
   * - ``fifo_reset2``
     - as above
     - step 46, 75 s
     - step 39, 9 s

Every trace has the same cause, a core reset that comes at the end of a
handshake for the core's previous reset. The core side has just taken
``bus_ack`` as its answer and dropped ``core_request``. A reset of two
core cycles raises ``core_request`` again and clears the core side's
synchronizers, but ``bus_ack`` is still high, because the bus side has
not yet seen the request fall. When the short reset ends, the core side
synchronizes the old acknowledgement afresh and takes it as the answer to
its new request. In ``handshake_reset2`` at 2,500/1,000 (step 36), the bus
side sees the request fall and drops ``bus_ack``, while the first stage of
``u_core_request_sync`` misses the request's new rise at the seventh bus
edge. The bus side resumes, and the core side, which still sees the old
acknowledgement, clears its read pointer while the bus side runs. In
``fifo_reset2`` the bus side accepts a write while both sides run, then
sees the new request and clears the write pointer, so the write is lost
although no reset came after it. The runs with ideal synchronizers end
the same way, so the late inputs are not its cause.

The minimum is therefore needed, whether the inputs are late or not. A
reset of 16 core cycles should hold the core side's synchronizers at zero
until ``bus_ack`` has fallen and crossed: the fall takes at most four bus
edges and three core edges after the request falls, 13 core edges at
2,500/1,000 with one edge late on each side. That is an argument, not a
result. The runs here do not show that 16 is enough with late inputs for
the handshake and the FIFO, since those proofs did not decide (section
Results); the reply part does prove with it. A handshake run with resets
of at least 12 cycles at 2,500/1,000 found no counterexample to step 87
in 8 minutes and was stopped.

Power-up with a late bus clock
------------------------------

With the bus clock free to start after the core reset has ended, as the
clock model of the top's proofs allows, the core side pops a slot that
was never written (``make proof-late-power_up-ratio2.5`` and
``-ratio2.125``, both failing in 3 s at step 39). In the trace at
2,500/1,000 the core reset ends one core edge before the first bus edge.
The bus registers still hold their power-up values (``bus_ack`` high,
``bus_request`` low, a write pointer that is not zero), and the core
side's synchronizers take that ``bus_ack``. At the first bus edge the bus
reset raises ``bus_request`` and drops ``bus_ack``. At the next core edge
the first stage of ``u_bus_request_sync`` misses the rise while
``u_bus_ack_sync`` takes the fall. One edge later the core side drops
``core_request`` on the stray acknowledgement, and its views show neither
a request nor an acknowledgement, so it runs for one edge and pops slot 0
against the stray write pointer. A word that no write has set then goes
to the fan-out. If it decodes as a write of a top register, that register
takes it. A slice write waits for the table walk and is not popped in
that one edge.

With ideal synchronizers both bits change at one core edge, and the core
side never sees both low. The sections Resets of the interface
specification and of the integration notes do not require the bus clock
to run before the core reset ends. The proofs above assume that the
first core reset is still seen at two core edges after the first bus
edge (``POWER_UP_LEAD`` = 2), which a reset controller that holds the
core reset until the bus clock runs gives. With a lead of one edge the
handshake and FIFO runs found no counterexample to step 70 (BMC,
2,500/1,000). The design was not changed. The interface specification,
section Resets, and the integration notes now require the bus clock to run
at power-up, with ``bus_rst_n`` low, before ``core_rst_n`` is released, so
that the block still samples the core reset low at the second core edge
after the first bus edge, the lead that the proofs assume.
The power-up run is part of ``make proof-late`` and must end on this
counterexample, which shows why the rule is needed. A crossing that
tolerated a bus clock that starts late would need a change to the
handshake, which this release does not make.

Not checked
-----------

The handshake's and the FIFO's claims with resets of 16 cycles are not
decided at either ratio. Three forms at 2,500/1,000 ran 14 to 22 minutes
without an answer, so the runs at 2,500/1,176 were not started, and the
targets ``proof-late-handshake-ratio...`` and ``proof-late-fifo-ratio...``
stay outside ``make proof``. What was proved in them holds only for the
run and ratio named in section Results. Still open are the two
resumption claims, the pop and the overwrite.

The resumption within a bound after both resets end was tried as a
bounded check. PDR gave no answer in 18 minutes at 2,500/1,000 with a
bound of 48 core edges, and BMC with a bound of 32 core edges reached
step 146 in 13 minutes without a counterexample. A trace needs about 80
steps for the bus reset at power-up alone, so that depth covers little
more than the handshake after power-up, and the check was dropped.

Not run: the third-edge case (``SETTLE_LATE``) and covers of each side
resuming after a later reset. The crossing's data path (a slot read by
the core side while the bus side writes it) is outside this harness,
since the slots are cut points. Drift between the clocks, which the
exact clock model excludes, was not modelled here.
