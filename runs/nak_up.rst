NAK on the flit that brings a port UP
=====================================

A port in INIT whose far end's first data flit of a new link arrived damaged
went UP on the next data flit, which was ahead of sequence, and sent no NAK: the
receive checker armed the NAK only in UP (Design review, T8). The far end then
sent flit 0 again only after its TIMEOUT, or one flit late if more data
followed. The RTL of cd8b624 arms the NAK on a used data flit ahead of sequence
in any state and keeps the state condition on the bad flit alone. This record
covers the RTL and the bench, and the layout of that RTL as its runs end.

RTL and bench
-------------

The errors run ends with two cases: port 1, then port 4, takes a REINIT while
data streams both ways, and the link model damages the first data flit of the
new link on its way to the far end (port 0, then port 5) while that end is in
INIT (Verification, Link model). ``signoff run signoff/ltl_top.toml --only
design,bench -j 4``, on the RTL of c912262 with the new bench::

    fail run/test=errors: BENCH FAIL 2 errors, first: port 0 went UP on data flit 1 ahead of
        sequence at 13085.7 ns and its next header carries nak 0 ack 255, not a NAK with ack 255
    fail run/test=errors,seed=2: BENCH FAIL 2 errors, first: port 0 went UP on data flit 1
        ahead of sequence at 15066.3 ns and its next header carries nak 0 ack 255, ...

and on cd8b624, 31 of 31 items::

    port 0 went UP on data flit 1 of port 1 ahead of sequence and sent a NAK with ack 255 20.7 ns later
    port 5 went UP on data flit 1 of port 4 ahead of sequence and sent a NAK with ack 255 29.1 ns later
    (seed 2: 32.9 and 32.9 ns)

Two earlier versions of the case were wrong and were mended before the commit.
The first let the link model act on the sender's last data flit of the old
link, before the REINIT took effect, so the far end never saw the new epoch and
took a link reset by its silence rule. The second let a later data flit ahead
of sequence reach the port before its first header, so the RTL of c912262
passed with seed 2; the model now loses the sender's flits until the port has
sent that header.

``signoff run signoff/ltl_port.toml --only lock,design,bench,coverage,mutants
-j 6`` on cd8b624 passed: bench 17 of 17 items, coverage 3 of 3, mutants
28 of 30 and 17 of 20 (93.3% and 85.0%) with the survivors of the earlier
draws. The same run of ``signoff/ltl_top.toml`` passed: bench 31 of 31 items
(41 s of runs, over the 40 s allowed, as before), coverage 3 of 3, mutants
30 of 30 and 20 of 20. ``make own-xreset`` (0 of 51 outputs unknown) and ``make own-cdc``
(6,400 of 6,400 reads at depths 4 and 6) pass on this RTL.

The case's other checks were seen to fail on scratch copies of the bench (only
the two errors runs failed, Verification, Checks seen to fail): with the far
end's header due 10 ns after the flit, "port 0 went UP on data flit 1 ahead of
sequence at 13085.7 ns and started no header within 250 ns" (the message names
the bench's limit), and with the far end's output cut from the damaged flit on,
"port 1 did not start again at flit 0 within 1000 ns of port 0's NAK".
