#!/usr/bin/env python3
"""The units of each level by instance name, and the tracing of unnamed gates to them."""
import re
from collections import Counter, defaultdict

# units by instance name, first match wins
UNITS = {
    "wgacc": [
        ("ingress", 0x1f77b4, r"u_ingress\."),
        ("delta queue", 0xff7f0e, r"u_delta_queue\."),
        ("activation loader", 0x2ca02c, r"u_activation_loader\."),
        ("sequencer", 0xd62728, r"u_sequencer\."),
        ("bus launch", 0x9467bd, r"u_bus_launch\."),
        ("drain scheduler and egress", 0x8c564b, r"u_(drain_scheduler|egress_buffer|egress_register)\."),
        ("control, AHB slave and reset", 0xe377c2, r"u_(control|core_control|reset_control)\."),
    ],
    "wgacc_part": [
        ("station", 0x9467bd, r"u_station\."),
        ("lane multipliers", 0xd62728, r"g_lane\[\d+\]\.u_lane\.u_multiply\."),
        ("lane adders", 0xff7f0e, r"g_lane\[\d+\]\.u_lane\.u_add\."),
        ("lane registers", 0xbcbd22, r"g_lane\[\d+\]\.u_lane\."),
        ("bank ports", 0x2ca02c, r"g_bank\[\d+\]\."),
        ("bank control", 0xe377c2, r"u_control\."),
        ("drain port", 0x8c564b, r"u_drain\."),
    ],
}
HOLD = ("hold buffers", 0x17becf, r"hold\d+")
OTHER = ("clock tree, buffers, ties", 0x8a8a8a)
# Synthesis and the remapping leave most gates without a hierarchical name. Such a gate takes
# the unit that most of its small nets lead to, round after round until none is left to trace.
GLUE = re.compile(r"_\d+_|remap\d+")
NET_LIMIT = 16


def trace_units(design, instances, nets):
    """Unit label of each instance (a list of names), with unnamed gates traced through nets (name,
    members); returns the labels and the number of unnamed gates and of those traced."""
    units = [(label, re.compile(pattern)) for label, _, pattern in UNITS[design]]
    groups = units + [(HOLD[0], re.compile(HOLD[2])), (OTHER[0], re.compile(""))]
    group_of = {instance: next(label for label, pattern in groups if pattern.match(instance))
                for instance in instances}
    glue = {instance for instance in instances if group_of[instance] == OTHER[0] and GLUE.fullmatch(instance)}
    unit_labels = {label for label, _ in units}
    while True:
        votes = defaultdict(Counter)
        for net, members in nets:
            if len(members) > NET_LIMIT:
                continue
            tally = Counter(group_of[member] for member in members if group_of.get(member) in unit_labels)
            tally.update(next(([label] for label, pattern in units if pattern.match(net)), []))
            for member in members:
                if tally and member in glue and group_of[member] == OTHER[0]:
                    votes[member].update(tally)
        for member, tally in votes.items():
            group_of[member] = tally.most_common(1)[0][0]
        if not votes:
            break
    traced = sum(1 for member in glue if group_of[member] != OTHER[0])
    return group_of, len(glue), traced
