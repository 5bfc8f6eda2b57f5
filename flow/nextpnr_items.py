# nextpnr's Python containers only iterate through __next__, so the hooks take them as lists


def items(container):
    iterator = iter(container)
    result = []
    while True:
        try:
            result.append(iterator.__next__())
        except StopIteration:
            return result
