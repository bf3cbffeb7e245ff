"""DEF and LEF reading for the layout checks."""

import re


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, net, direction):
        self.name = name
        self.net = net
        self.direction = direction
        self.layer = None
        self.shape = (0, 0, 0, 0)
        self.x = None
        self.y = None


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = {}
        self.net_layers = {}
        self.special_layers = {}
        self._read(path)

    def _read(self, path):
        section = None
        statement = []
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append((words[1], int(words[3]), int(words[4]), words[5],
                                          int(words[7]), int(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] == ";":
                    self._statement(section, statement[:-1])
                    statement = []

    def _statement(self, section, words):
        if not words or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
            self.components[name] = Component(name, words[2], status, x, y, orient)
        elif section == "PINS":
            pin = Pin(name, self._after(words, "NET"), self._after(words, "DIRECTION"))
            pin.layer = self._after(words, "LAYER")
            if pin.layer:
                at = words.index("LAYER") + 2
                if words[at] == "(":
                    pin.shape = (int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6]))
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin.x, pin.y = int(words[index + 2]), int(words[index + 3])
            self.pins[name] = pin
        elif section == "REGIONS":
            numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
            boxes = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers) - 3, 4)]
            self.regions[name] = boxes
        elif section == "GROUPS":
            members = []
            region = None
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    region = self._after(words[index:], "REGION")
                    break
                members.append(word.replace("\\", ""))
            self.groups[name] = (members, region)
        elif section == "NETS":
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            self.nets[name] = pins
            self.net_layers[name] = {words[index + 1] for index, word in enumerate(words[:-1])
                                     if word in ("ROUTED", "NEW", "FIXED", "COVER")}
        elif section == "SPECIALNETS":
            layers = set()
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                    layers.add(words[index + 1])
            self.special_layers[name] = layers

    @staticmethod
    def _after(words, key):
        for index, word in enumerate(words[:-1]):
            if word == key:
                return words[index + 1]
        return None

    def microns(self, value):
        return value / self.units


def read_lef(paths):
    """Size in um and pin directions of each macro of the LEF files."""
    sizes = {}
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
    return sizes, directions


def read_lef_sizes(paths):
    return read_lef(paths)[0]


def orient_size(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height
