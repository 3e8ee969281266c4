import re
from pathlib import Path


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    """Macros by name with class, size in um and pins (direction, use); sites by name."""
    macros = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        pin = None
        properties = False
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            word = fields[0]
            if word == "PROPERTYDEFINITIONS":
                properties = True
            elif word == "END" and fields[1:] == ["PROPERTYDEFINITIONS"]:
                properties = False
            if properties:
                continue
            if word == "MACRO":
                macro = macros.setdefault(fields[1], Macro(fields[1]))
            elif word == "SITE" and macro is None and len(fields) == 2:
                site = fields[1]
            elif word == "SIZE" and "BY" in fields:
                size = (float(fields[1]), float(fields[3]))
                if macro is not None and pin is None:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
            elif word == "CLASS" and macro is not None and pin is None:
                macro.kind = " ".join(fields[1:])
            elif word == "PIN" and macro is not None:
                pin = fields[1]
                macro.pins[pin] = ["", "SIGNAL"]
            elif word == "DIRECTION" and pin is not None:
                macro.pins[pin][0] = fields[1]
            elif word == "USE" and pin is not None:
                macro.pins[pin][1] = fields[1]
            elif word == "END" and len(fields) == 2:
                if pin is not None and fields[1] == pin:
                    pin = None
                elif macro is not None and fields[1] == macro.name:
                    macro = None
                elif site is not None and fields[1] == site:
                    site = None
    return macros, sites


def section(text, name):
    """The statements of one DEF section, split at semicolons."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        return None
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, nets=False):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if units is None or die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((match.group(2), int(match.group(3)) / self.dbu, int(match.group(4)) / self.dbu,
                              int(match.group(6)), int(match.group(7)), int(match.group(8)) / self.dbu,
                              int(match.group(9)) / self.dbu))

        statements = section(text, "COMPONENTS")
        if statements is None:
            raise ValueError(f"{path}: no COMPONENTS")
        self.components = {}
        for statement in statements:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if match is None:
                raise ValueError(f"{path}: unparsed component '{statement[:80]}'")
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[plain(match.group(1))] = (match.group(2), location)

        self.pins = {}
        for statement in section(text, "PINS") or []:
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            if match:
                self.pins[plain(match.group(1))] = (plain(match.group(2)), direction.group(1) if direction else "")

        self.nets = {}
        if nets:
            statements = section(text, "NETS")
            if statements is None:
                raise ValueError(f"{path}: no NETS")
            # Pad nets stand among the special nets, with the supplies.
            for statement in statements + (section(text, "SPECIALNETS") or []):
                match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
                if match is None:
                    raise ValueError(f"{path}: unparsed net '{statement[:80]}'")
                body = match.group(2).split("+", 1)[0]
                self.nets.setdefault(plain(match.group(1)), []).extend([(plain(inst), pin) for inst, pin in
                                                         re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)])

    def row_boxes(self, sites):
        """Row rectangles in um."""
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in sites:
                raise ValueError(f"site {site} is in no LEF")
            width, height = sites[site]
            boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
        return boxes

    def box(self, name, macros):
        """An instance's placed rectangle in um, for orientations that keep or swap its sides."""
        master, location = self.components[name]
        x, y, orient = location
        width, height = macros[master].width, macros[master].height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)
