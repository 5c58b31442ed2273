"""The spare cluster's cells and the names of spare instances and tie nets, shared by the spare scripts."""

import re

# one cluster: kind, cell, cells
MIX = [
    ("inv", "sg13g2_inv_2", 2),
    ("nand", "sg13g2_nand2_2", 2),
    ("nor", "sg13g2_nor2_2", 1),
    ("and", "sg13g2_and2_2", 1),
    ("or", "sg13g2_or2_2", 1),
    ("aoi", "sg13g2_a21oi_2", 1),
    ("oai", "sg13g2_o21ai_1", 1),
    ("xor", "sg13g2_xor2_1", 1),
    ("mux", "sg13g2_mux2_2", 1),
    ("buf", "sg13g2_buf_2", 1),
    ("dff", "sg13g2_sdfrbp_1", 2),
    ("tielo", "sg13g2_tielo", 1),
    ("tiehi", "sg13g2_tiehi", 1),
]

# A build with spare clock gates adds one to every cluster, and the cluster's flops take their
# clock from it.
GATE_KIND = "gate"
GATE_MIX = [(GATE_KIND, "sg13g2_slgcp_1", 1)]

KINDS = tuple(kind for kind, cell, count in MIX)
CELL_OF_KIND = {kind: cell for kind, cell, count in MIX + GATE_MIX}
SPARE_NAME = re.compile(r"spare_(\d{3})_(" + "|".join(KINDS + (GATE_KIND,)) + r")(\d+)$")
TIE_NET = re.compile(r"spare_(\d{3})_(lo|hi)$")
GATED_CLOCK_NET = re.compile(r"spare_(\d{3})_gclk$")


def cluster_mix(gates):
    """The cells of one cluster, with the clock gate where the build has them."""
    return MIX + (GATE_MIX if gates else [])


def cluster_kinds(gates):
    return tuple(kind for kind, cell, count in cluster_mix(gates))
