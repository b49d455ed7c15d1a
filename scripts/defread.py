"""Just enough of a DEF reader for the project's floorplan checks."""
import re


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.pins = {}
        self.components = []
        pins = self._section(text, "PINS")
        for entry in pins.split(";"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                self.pins[name.group(1).replace("\\", "")] = (
                    layer.group(1) if layer else None, int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        components = self._section(text, "COMPONENTS")
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
        for match in pattern.finditer(components):
            name, master, rest = match.groups()
            place = re.search(r"\+ (FIXED|PLACED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            status, x, y, orient = (place.group(1), int(place.group(2)) / self.units,
                                    int(place.group(3)) / self.units, place.group(4)) if place else (None, None, None, None)
            self.components.append((name.replace("\\", ""), master, status, x, y, orient))

    @staticmethod
    def _section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        end = re.search(rf"^END {name}", text, re.M)
        return text[start.end():end.start()] if start and end else ""


def read_pin_order(path):
    edges = {}
    edge = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line in ("north", "south", "east", "west"):
                edge = line
                edges[edge] = []
            else:
                edges[edge].append(line)
    return edges


def side_of(pin, die):
    _, x, y = pin
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)
