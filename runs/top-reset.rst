Core reset at the top
=====================

The release run missed setup at the top on the core reset alone::

   func SS  setup -150.8 ps  21 endpoints  core_rst_n -> u_credit.column_ready, u_regs.column_value
   flat     setup -110.1 ps  TNS -343.4 ps

``core_rst_n`` entered at the west end of the spine and reset about 7,000
of the top's registers directly, the farthest 400 um away at the east end,
within the 671 ps that its 470 ps input delay and the setup uncertainty
leave of the period. The slices registered their reset at their edge, the
top did not. Taking the reset out of the inputs' hold padding brought the
miss to -11.5 ps at 14 endpoints (slack-only run of commit c64d2dc), and no
layout setting closed it.

Fix
---

An RTL change after freeze: ``core_rst_n`` passes one register beside its
pin, and the top's core logic and the slices' own reset registers take that
copy. The design plan (section Resets) derives the budget and the reset's
edges, and the interface specification (section Resets) states what every
core-domain port does at the edge before and the edge after the register
takes effect. The core domain now runs from edge 1 and the slices from
edge 2, and the ready outputs are set at edge 129. The change went through
the review of changed parts (doc/design_review.rst, C1 to C3).

The reset is again among the core inputs whose hold the layout flow pads,
since it now feeds one register like the other inputs.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - func SS setup (ps)
     - func FF hold (ps)
     - flat func SS setup (ps)
     - flat hold SS, FF (ps)
   * - release run
     - -150.8
     - -2.2
     - -110.1
     - -2.7, -3.5
   * - reset register, 16-entry slice (sign-off slack, flat timing)
     - +122.2
     - +10.4
     - +106.4
     - +27.7, +10.5

Equivalence of the synthesized top with the new RTL passes, and so does the
four-state reset check on the RTL (986 core and 456 bus cycles). The
testbench follows the new reset timing (runs, mutants, third round).
