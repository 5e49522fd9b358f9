Protocol models
===============

Two Murphi models check the header flow control and the router before
their RTL is relied on. ``make model`` builds them with rumur, compiles the
generated C with ``-O2 -mcx16`` and runs each with a limit of five
minutes. They are not run in CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (8 threads)
   * - ``link`` (``model/murphi/link.m``)
     - 3 slots, 1 payload region, up to 3 host credits, 2 device buffers,
       6 header identities, 3 messages in flight each way
     - 3,548,424
     - 27 s
   * - ``route`` (``model/murphi/route.m``)
     - 2 ports, 3 slots, 1 device credit, 3 identities per port, with the
       progress properties
     - 2,833,560
     - 177 s
   * - ``route_credits`` (the same with 2 device credits)
     - as ``route``, safety properties only
     - 11,854,080
     - 160 s

``route_credits`` exists because a resend request can meet a stored
header's read only when a device holds two credits, and proving the
progress properties at that size takes over ten minutes.

Link messages
-------------

The host sends headers under the credit rule of the specification; the
hub commits each to a slot (or drops it for a lost port, or marks it
deferred for a port in U1) and sends it to one device over a lane that can
corrupt a header, lose any link command and lose LRTY. The device checks
sequence numbers, answers LGOOD or LBAD, waits for LRTY after LBAD and
returns credits. Recovery clears both lanes and ends with the
advertisement of the last accepted header and the free buffers. A port can
be lost once (over-current) and come back.

It checks that a header never arrives with no free slot, that credits held
never exceed free slots, that the device's buffer never overflows, that
headers reach the device in arrival order, that every used slot is waiting
or unacknowledged and never both, that regions are held only by used
slots, that no link command arrives where a state does not expect it (an
LGOOD, LBAD or LRTY with nothing outstanding fails an assertion), and that
from every state another header can still be delivered.

Router pipeline
---------------

Cycle by cycle, a header reaches its check result (first store write),
commits a cycle later (second write and direct launch), and otherwise
waits in its port's queue. A stored header takes two row reads and reaches
the link two cycles after the second; reads yield to header writes on the
single store port. Credits return, headers are acknowledged in order, a
link asks for resends after LBAD, and ports enter U1 and wake at any
cycle. A header for a sleeping port is stored as deferred and wakes it.

It checks that a newer header never overtakes an older one for the same
port, that resends go in order, that a link never takes a header without a
credit, while busy, while asleep or while it waits for resends, that reads
never collide with writes, that every waiting slot has exactly one place
and every sent one is unacknowledged on exactly one link, and (in
``route``) that every port can always take another header.

What they found
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Counterexample
     - Outcome
   * - A lost LCRD stops the link for good
     - The port trains, the device's LCRD advertisement is lost, the host
       sends two headers: the hub holds them with no credit, the device is
       idle, and nothing times out (link model, deadlock).
     - The interface now takes the link to Recovery after 4,096 cycles with
       a header waiting and no credit. Bench scenario: drop the device's
       LCRDs after U0 entry and check that the hub recovers and delivers.
   * - An LGOOD for a later header is a normal event
     - The device accepts a header, its LGOOD is lost, the next header is
       accepted and its LGOOD arrives first.
     - Treated as the specification says (Recovery), not as an error.
   * - A stored header read for a link that then asks for resends
     - A port's queued header is read from the store while the link can
       take it; LBAD arrives during the read, and when the header reaches
       the link, the link takes only resends.
     - The route holds a header until the link takes it and takes the
       port's queue entry only then; a header whose link turned to resends
       goes back to the head of its queue (``route_credits``).
   * - A newer header overtakes one being read from the store
     - A credit returns while an older header waits; its read starts; a
       newer header for the same port commits in the next cycle, sees the
       queue empty and a ready link, and goes first (router model with the
       direct path checking the queue alone).
     - The direct path also waits while a stored header of that port is
       being read (second-review case 5). Bench scenario in the ``deferred``
       run: return one credit to a port with a queued header just as a new
       header for that port arrives.

Decisions
---------

At Recovery the hub retires every unacknowledged header up to the one the
device advertises and resends the rest first, with their own sequence
numbers, taking credits again. Headers for a lost port are dropped and take
no slot.

What they leave out
-------------------

Payload contents (regions are counted, not filled), U2 and U3, hot and warm
reset, isochronous timestamp packets, the hub endpoint, errors on lane 0,
more than one device in the link model, and, in the router model, payload
reads, the isochronous timestamp register, U3 and lost ports. Sizes are cut
to three slots, three host credits and one or two device credits (sixteen
and four in the hub) to keep each run under five minutes.
