"""Reading of LEF sizes and of DEF components and rows."""

import re


class Library:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.sites = {}


def read_lefs(paths):
    """Size and class of every macro, and size of every site."""
    library = Library()
    for path in paths:
        kind, name = None, None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    library.classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        library.sizes[name] = size[0] * size[1]
                    else:
                        library.sites[name] = size
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind, name = None, None
    return library


def read_components(def_path):
    """(instance, master) of every component."""
    components = []
    inside = False
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    return components


def read_rows(def_path):
    """(site, number of sites) of every row."""
    rows = []
    with open(def_path) as design:
        for line in design:
            if line.startswith("ROW "):
                words = line.split()
                count = int(words[7]) * int(words[9]) if len(words) > 9 and words[6] == "DO" else 1
                rows.append((words[2], count))
            elif line.startswith("COMPONENTS"):
                break
    return rows


# Cells that the cell area leaves out: blocks, taps, fill and end caps
def is_cell(library, master):
    kind = library.classes.get(master, "")
    return not kind.startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP"))
