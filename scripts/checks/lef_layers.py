import re


OTHER_BLOCKS = ("VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "SITE", "MACRO")


def read_layers(path):
    """Layers of a technology LEF in order, with type, width and DC current limit."""
    layers = {}
    name = None
    other = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if other:
                if words[0] == "END" and len(words) > 1 and words[1] == other:
                    other = None
                continue
            if words[0].upper() in OTHER_BLOCKS and not name:
                other = words[1] if len(words) > 1 and words[0] != "PROPERTYDEFINITIONS" else words[0]
                continue
            if words[0] == "LAYER" and len(words) > 1:
                name = words[1]
                layers[name] = {"type": None, "width": None, "spacing": None, "dc_limit": None}
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "WIDTH" and len(words) == 2 and layers[name]["width"] is None:
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "SPACING" and len(words) == 2 and layers[name]["spacing"] is None:
                layers[name]["spacing"] = float(words[1])
            elif name and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layers[name]["dc_limit"] = float(words[2])
    return layers


def spacing_table_minimum(path):
    """Least spacing of each layer's SPACINGTABLE, where the layer has one."""
    least = {}
    name = None
    other = None
    in_table = False
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if other:
                if words[0] == "END" and len(words) > 1 and words[1] == other:
                    other = None
                continue
            if words[0].upper() in OTHER_BLOCKS:
                other = words[1] if len(words) > 1 and words[0] != "PROPERTYDEFINITIONS" else words[0]
                continue
            if words[0] == "LAYER" and len(words) > 1:
                name = words[1]
                in_table = False
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH" and name:
                values = [float(word) for word in words[2:]]
                if values:
                    least[name] = min(least.get(name, values[0]), min(values))
            elif in_table and not re.match(r"PARALLELRUNLENGTH|WIDTH|[0-9.]", words[0]):
                in_table = False
    return least
