# ============================================================================
# prepack.py  --  open carry outputs that nothing reads
# ============================================================================
# nextpnr adds a whole feed-out CCU2C for the top COUT of every carry chain
# that is connected, even when the wire drives nothing. yosys leaves that
# wire on most adders and counters, so the port is disconnected first.
opened = 0
for name, cell in ctx.cells:
    if cell.type != "CCU2C" or "COUT" not in cell.ports:
        continue
    net = cell.ports["COUT"].net
    if net is not None and len(net.users) == 0:
        ctx.disconnectPort(name, "COUT")
        opened += 1
print(f"Info: prepack.py opened {opened} unread carry outputs")
