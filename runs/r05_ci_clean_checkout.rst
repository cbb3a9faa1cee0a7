r05: CI from a clean checkout
=============================

`make ci` ran on a clean clone of commit f8b2535 with an empty home folder, as
CI runs it. Every step passed in 16 minutes::

    ci: model-check PASS 1 s
    ci: reset-x-check PASS 1 s
    ci: check PASS 78 s
    ci: early PASS 175 s
    ci: signoff-ci PASS 266 s
    ci: ci-flow PASS 435 s
    ci: equiv PASS 12 s

The flow from synthesis through repair after routing repeated the figures of
r04 exactly, so the hand-assembled database of r04 and the scripted flow
agree::

    pass  0 router markers
    pass  setup slack at SS 6.7 ps
    pass  hold slack at SS 6.2 ps
    pass  setup slack at FF 199.5 ps
    pass  hold slack at FF -7.2 ps, listed as pending

The sign-off steps in CI gave PARTIAL with the mutant shortfall open (24 of
30). The equivalence proof of the routed netlist against the RTL took 12 s.
The lock check had no lock folder beside the clone and was not judged there.
