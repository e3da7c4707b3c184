import os


def pairs(mapping):
    # The map iterators of the bindings have no __iter__ of their own.
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield str(pair.first), pair.second


with open(os.environ["ROUTE_DELAYS"], "w") as table:
    for name, net in sorted(pairs(ctx.nets), key=lambda item: item[0]):
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            table.write(f"{name}\t{driver.cell.name}.{driver.port}\t{user.cell.name}.{user.port}\t"
                        f"{user.cell.bel}\t{delay:.3f}\n")
