"""Cell sizes and classes from LEF files, shared by the layout checks."""


def read_lef(paths):
    """Return {macro: (width, height)} in um, and the sets of spacer and block macros."""
    sizes, spacers, blocks = {}, set(), set()
    name = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    if words[1:3] == ["CORE", "SPACER"]:
                        spacers.add(name)
                    elif words[1] == "BLOCK":
                        blocks.add(name)
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes, spacers, blocks
