import fnmatch
import glob
import os
import re
import subprocess

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    """An input that cannot be read: the check fails."""


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "")


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name: {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}

    @property
    def area(self):
        return self.width * self.height

    def inputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]

    def outputs(self):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND")]


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        macro = pin = site = None
        skipping = False
        for line in read_text(path).splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if skipping:
                skipping = words != ["END", "PROPERTYDEFINITIONS"]
            elif site is not None:
                if key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
            elif pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    pin["layer"] = words[1]
                elif key == "RECT":
                    pin["rects"].append((pin["layer"],) + tuple(float(value) for value in words[1:5]))
                elif words[:2] == ["END", pin["name"]]:
                    macro.pins[pin.pop("name")] = pin
                    pin = None
            elif macro is not None:
                if key == "CLASS":
                    macro.kind = words[1]
                elif key == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "layer": "", "rects": []}
                elif words[:2] == ["END", macro.name]:
                    self.macros[macro.name] = macro
                    macro = None
            elif key == "PROPERTYDEFINITIONS":
                skipping = True
            elif key == "MACRO":
                macro = Macro(words[1])
            elif key == "SITE":
                site = words[1]
        return self


def kit_lef(masters, platform=None):
    """The kit's technology, cell and SRAM views that the given masters need."""
    platform = platform or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lef = Lef()
    lef_dir = os.path.join(platform, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if len(files) < 2:
        raise CheckError(f"no cell views under {lef_dir}")
    for master in sorted(set(masters)):
        if master.startswith("fakeram"):
            files.append(os.path.join(lef_dir, master + ".lef"))
    for path in files:
        lef.read(path)
    missing = sorted(set(masters) - set(lef.macros))
    if missing:
        raise CheckError(f"no LEF view for {', '.join(missing[:5])}")
    return lef


def transform(rect, x, y, orient, width, height):
    """A master's rectangle placed at (x, y) lower left in the given orientation."""
    x0, y0, x1, y1 = rect
    if orient in ("N",):
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orient in ("E", "W", "FE", "FW"):
        raise CheckError(f"turned macros ({orient}) are not read")
    else:
        raise CheckError(f"unknown orientation {orient}")
    return (x + box[0], y + box[1], x + box[2], y + box[3])


# DEF
class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise CheckError(f"{path} has no UNITS line")
        self.dbu = float(units[1])
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise CheckError(f"{path} has no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for site, x, y, nx, ny, sx, sy in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append({"site": site, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                              "count": int(nx) * int(ny), "step": (int(sx) / self.dbu, int(sy) / self.dbu)})
        self.components = {}
        for body in self._statements(text, "COMPONENTS"):
            words = body.split()
            name, master = plain(words[0]), words[1]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", body)
            component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
            if place:
                component.update(status=place[1], x=int(place[2]) / self.dbu, y=int(place[3]) / self.dbu, orient=place[4])
            self.components[name] = component
        self.pins = {}
        for body in self._statements(text, "PINS"):
            name = plain(body.split()[0])
            net = re.search(r"\+\s*NET\s+(\S+)", body)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", body)
            use = re.search(r"\+\s*USE\s+(\w+)", body)
            shapes = []
            for port in re.split(r"\+\s*PORT\b", body)[1:] or [body]:
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not place:
                    continue
                px, py = int(place[2]) / self.dbu, int(place[3]) / self.dbu
                for layer, x0, y0, x1, y1 in re.findall(
                        r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    corners = [int(value) / self.dbu for value in (x0, y0, x1, y1)]
                    shapes.append((layer, px + min(corners[0], corners[2]), py + min(corners[1], corners[3]),
                                   px + max(corners[0], corners[2]), py + max(corners[1], corners[3])))
            self.pins[name] = {"net": plain(net[1]) if net else name, "direction": direction[1] if direction else "",
                               "use": use[1] if use else "SIGNAL", "shapes": shapes}
        self.blockages = []
        for body in self._statements(text, "BLOCKAGES"):
            kind = body.split()[0]
            for x0, y0, x1, y1 in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                corners = [int(value) / self.dbu for value in (x0, y0, x1, y1)]
                self.blockages.append({"kind": kind, "soft": "SOFT" in body.split(),
                                       "rect": (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                                max(corners[0], corners[2]), max(corners[1], corners[3]))})
        self.nets = {}
        self.wire_layers = set()
        for body in self._statements(text, "NETS"):
            name = plain(body.split()[0])
            head = body.split("+")[0]
            self.nets[name] = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+|Pad)\b", body))
        self.special_layers = set()
        for body in self._statements(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d+|Pad)\b", body))
        self.via_layers = set()
        for body in self._statements(text, "VIAS"):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
            if layers:
                self.via_layers.update(layers.groups())
            self.via_layers.update(re.findall(r"\bRECT\s+(M\d+)\b", body))

    @staticmethod
    def _statements(text, section):
        found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.M | re.S)
        if not found:
            return []
        return [statement.strip()[1:].strip() for statement in re.split(r";\s*\n", found[1])
                if statement.strip().startswith("-")]

    def core(self, lef):
        """The bounding box of the rows."""
        if not self.rows:
            raise CheckError("the DEF has no rows")
        boxes = []
        for row in self.rows:
            width, height = lef.sites.get(row["site"], (None, None))
            if width is None:
                raise CheckError(f"no size for site {row['site']}")
            boxes.append((row["x"], row["y"], row["x"] + row["count"] * row["step"][0] if row["step"][0] else row["x"] + width,
                          row["y"] + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# NETLIST
def netlist_cells(path):
    """Instances of a flat Verilog netlist: (master, name)."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    cells = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"):
            continue
        cells.append((master, plain(name)))
    return cells


VT = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def vt_of(master):
    found = VT.search(master)
    return found[1] if found else None


# SETTINGS
def tcl_settings(path):
    """Every variable that a plain Tcl settings file sets, as Tcl lists."""
    read_text(path)
    script = (f"source {{{os.path.abspath(path)}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists ::$name] || $name in {env argv argv0 argc tcl_interactive auto_path "
              "tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version errorCode errorInfo tcl_rcFileName}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set ::$name]]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh cannot read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"tclsh cannot read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.split()


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)
