===================================================
Run 31: kowari_dfe9, both revisions, clean checkout
===================================================

``make dfe9-signoff`` for both revisions on a clean clone of commit 8971e43,
with an empty HOME: revision A on eight threads and revision B on six, side
by side. It started at 01:16 and stopped at 02:24 with exit status 2, before
any sign-off.

Every stage up to revision B's first ECO round gave the figures of runs 29
and 30 exactly: +0.065 and +0.051 ns at placement, -0.136 and -0.172 ns on
the global routes, and +0.276 and +0.300 ns extracted after detailed
routing. Revision A went on to its GDS, and its final netlist is byte for
byte run 29's. Revision B's first ECO round stopped in its first timing
report, inside the timer's threaded arrival search:

.. code-block:: text

   Before the ECO
   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   terminate called after throwing an instance of 'std::runtime_error'
   ...
   10# sta::dbNetwork::vertexId(sta::Pin const*) const
   11# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const
   12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)
   ...
   16# sta::DispatchQueue::dispatch_thread_handler(unsigned long)

The same round on the same database had passed in run 30, and it passed
again when the make was restarted in this clone (``Before the ECO``, setup
+0.300 ns, hold -0.011 ns, as in run 30). The crash therefore comes and goes
with the timer's threads, in the step that seeds the input delays that count
from a register's clock pin (``-reference_pin``). The release flow met a
crash of the same search on fourteen threads (run 10), which is why each ECO
round runs on four. OpenSTA's change "Fix lost set_input_delay -reference_pin
timing after graph rebuild" concerns the same input delays, which lose their
reference pin when the timing graph is built again, and may be the cause; it
was not tried here. Note also that each ECO round loads the database with the
flow's written SDC, whose input delays name a reference pin, and then reads
the mode's SDC again, which sets the same delays anew after a timing update
of its own (the mean clock arrival). If the first set of delays stays in the
timer's seed list once it is replaced, the threaded search can read a freed
pin, which would fit a crash that comes and goes. Reading the constraints
once per round is the next thing to try.

Not done: the sign-off of either revision from this clone, their views, and
the revision comparison. The restarted round was still running when the work
was landed, so nothing after it is recorded here. For the release the ECO's
first timing report needs a fix that does not rest on chance, such as a
single-threaded first update, and a clean checkout of both revisions must be
run again.
