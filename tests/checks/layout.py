"""LEF and DEF reading for the layout checks"""

import gzip
import re


class LayoutError(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")


class Library:
    """Size and class of each master and site, in microns"""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        kind = None
        name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    kind, name = "PROPERTYDEFINITIONS", None
                elif kind == "PROPERTYDEFINITIONS":
                    if words == ["END", "PROPERTYDEFINITIONS"]:
                        kind = None
                elif words[0] in ("MACRO", "SITE") and len(words) == 2 and kind is None:
                    kind, name = words[0], words[1]
                    table = self.masters if kind == "MACRO" else self.sites
                    table.setdefault(name, {"class": "", "width": None, "height": None})
                elif kind and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS" and not self.masters[name]["class"]:
                    self.masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line.strip())
                    if not match:
                        raise LayoutError(f"{path}: cannot read '{line.strip()}'")
                    table = self.masters if kind == "MACRO" else self.sites
                    table[name]["width"] = float(match.group(1))
                    table[name]["height"] = float(match.group(2))

    def master(self, name):
        if name not in self.masters or self.masters[name]["width"] is None:
            raise LayoutError(f"no LEF gives the size of {name}")
        return self.masters[name]


class Placement:
    """Die, rows, components and placement blockages of a DEF, in microns"""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.blockages = []
        self.read()
        if self.units is None or self.die is None:
            raise LayoutError(f"{path} gives no UNITS or DIEAREA")
        if not self.components:
            raise LayoutError(f"{path} has no COMPONENTS")

    def read(self):
        section = None
        statement = []
        with open_text(self.path) as stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    words = text.split()
                    if not words:
                        continue
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]
                        if len(points) != 4:
                            raise LayoutError(f"{self.path}: only a rectangular die is read: {text}")
                        self.die = [value / self.units for value in points]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                        section = words[0]
                    continue
                if text.startswith(f"END {section}"):
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.statement(section, " ".join(statement))
                    statement = []

    def statement(self, section, text):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section == "COMPONENTS":
            if len(words) < 3 or words[0] != "-":
                raise LayoutError(f"{self.path}: cannot read component '{text}'")
            component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    component["status"] = word
                    component["x"] = float(words[index + 2]) / self.units
                    component["y"] = float(words[index + 3]) / self.units
                    component["orient"] = words[index + 5]
            self.components.append(component)
        elif section == "BLOCKAGES" and len(words) > 2 and words[1] == "PLACEMENT":
            soft = "SOFT" in words or "PARTIAL" in words
            numbers = [float(word) / self.units for word in words if re.fullmatch(r"-?\d+(?:\.\d+)?", word)]
            if "RECT" not in words or len(numbers) < 4:
                raise LayoutError(f"{self.path}: cannot read blockage '{text}'")
            if not soft:
                self.blockages.append(numbers[-4:])

    def core(self, library):
        """Bounding box of the rows"""
        boxes = []
        for words in self.rows:
            # ROW name site x y orient DO nx BY ny STEP sx sy ;
            try:
                site = library.sites[words[2]]
                x, y = float(words[3]) / self.units, float(words[4]) / self.units
                across, up = int(words[7]), int(words[9])
                step_x = float(words[11]) / self.units if len(words) > 11 else 0.0
                step_y = float(words[12]) / self.units if len(words) > 12 else 0.0
            except (KeyError, IndexError, ValueError):
                raise LayoutError(f"{self.path}: cannot read row '{' '.join(words)}'")
            width = (across - 1) * step_x + site["width"]
            height = (up - 1) * step_y + site["height"]
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise LayoutError(f"{self.path} has no rows")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def box(self, component, library):
        """Placed outline of a component"""
        if component["x"] is None:
            raise LayoutError(f"{component['name']} is not placed")
        master = library.master(component["master"])
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def union_area(boxes, clip):
    """Area of the union of boxes inside the clip box"""
    inside = []
    for x0, y0, x1, y1 in boxes:
        box = (max(x0, clip[0]), max(y0, clip[1]), min(x1, clip[2]), min(y1, clip[3]))
        if box[0] < box[2] and box[1] < box[3]:
            inside.append(box)
    xs = sorted({value for box in inside for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in inside if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def read_settings(path):
    """Variables assigned in a flow settings file"""
    settings = {}
    with open_text(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def is_cell(master):
    """Standard cells and taps count, and fill, decap and blocks do not"""
    kind = master["class"]
    return kind.startswith("CORE") and kind != "CORE SPACER"
