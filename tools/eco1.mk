# equivalence of the invalidate-all change from reset, against release 1.1's RTL
ECO1_PROOF_RUN = tools/eco1_proof.sh

# unit benches of a patched copy, run from inside it
ECO1_UNIT_RUN = tools/unit_benches.sh

# the metal-only change's layout netlist against the patched RTL, from reset
ECO1_EQUIV_RUN = tools/eco1_equiv.sh
