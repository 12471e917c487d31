Kept grants after an engine reset
=================================

The Murphi message model (``model/messages.m``, run ``messages-reset``) stopped with a deadlock on the first
specification of credits, which kept grants for one message besides the running one and dropped a grant for a third
message number.

The trace: the engine is reset while a parent's grant of message A is in flight. It reaches the idle engine and
becomes the kept grant. The parent then starts message B and grants for it, and that grant is dropped as a third
number. The host starts B, the start discards A's kept grant, and the engine never gets the parent's credits, so its
sums never leave.

Grants from one peer arrive in order, so the newest number is the one to keep. A grant for a third number now
replaces the kept grants, which are counted once as ``STALE_CREDIT`` (``rtl/credit_counters.sv``, ``doc/interface.rst``).
The same model also showed a message declared done at its last host write while a forward still waited for a child's
credits, so a message now ends when its last forward has also left (``rtl/message_control.sv``).

================================  ===============  =================
run                               before           after
================================  ===============  =================
messages-reset (3,044,821 st.)    deadlock         pass, 22 s
messages-fault-kept               (not present)    deadlock, as meant
messages-fault-done               (not present)    done with a forward pending, as meant
================================  ===============  =================

All eleven bench runs pass on the changed RTL. The bench does not yet drive an in-flight grant of an aborted message
ahead of the new message's grant, so that case rests on the model.
