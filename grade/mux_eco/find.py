"""Queries shared by the release 2.1 scripts: the APB clock mux's clk_core pin
and the clock tree nets above it, found by connectivity on a routed database.

In release 1.0's tree (flow/clock_tree.tcl) clk_core runs from its port
through clock_trunk_0 and clock_trunk_1 to clock_root, whose net feeds the top
branches and, beside them, the APB clock mux (runs/r26).
"""
import re


class FindError(Exception):
    pass


def mux_pin(block):
    """The one load of the tree's nets from the root up (tree_nets) that is no
    clock buffer, register, clock gate or macro: on release 2.0 it hangs on the
    root net, on release 2.1 on the trunk net above it."""
    pins = []
    for net in tree_nets(block):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if (inst.getName().startswith("clock_") or master.isBlock() or inst.findITerm("QN") is not None
                    or master.getName().startswith("ICG")):
                continue
            pins.append(iterm)
    if len(pins) != 1:
        raise FindError(f"{len(pins)} mux clock pins on the clock tree's nets, 1 expected")
    return pins[0]


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]
    if len(nets) != 1:
        raise FindError(f"{inst.getName()} has {len(nets)} input nets, 1 expected")
    return nets[0]


def tree_nets(block):
    """The tree's nets from the root up: root net, then the net into each buffer above it."""
    nets = []
    inst = block.findInst("clock_root")
    if inst is None:
        raise FindError("no instance clock_root")
    nets.append(inst.findITerm("Y").getNet())
    while True:
        net = input_net(inst)
        nets.append(net)
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"^clock_(trunk_\d+|root)$", driver.getInst().getName()):
            break
        inst = driver.getInst()
    return nets


def tap_net(block, name):
    """A net of the tree above the mux by its name, checked to be one of the tree's nets."""
    for net in tree_nets(block):
        if net.getName() == name:
            return net
    raise FindError(f"{name} is not one of the clock tree's nets {[n.getName() for n in tree_nets(block)]}")
