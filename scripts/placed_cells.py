import re
from dataclasses import dataclass, field
from pathlib import Path

# LEF classes that hold no logic: taps, antenna diodes, and fill and decap
# cells, which the kit gives the class CORE SPACER
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL")


class Unreadable(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_logic(self):
        return self.kind.startswith("CORE") and not self.kind.startswith(PHYSICAL_CLASSES)


@dataclass
class Layout:
    units: int
    die: list
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)

    def um(self, value):
        return value / self.units


def read_lefs(folder):
    """Masters and sites of every LEF in the folder, with their class and size in um."""
    files = sorted(Path(folder).glob("*.lef"))
    if not files:
        raise Unreadable(f"no LEF in {folder}")
    masters, sites = {}, {}
    for path in files:
        current = kind = size = None
        for line in path.read_text().splitlines():
            line = line.split("#")[0].strip()
            start = re.match(r"^(MACRO|SITE)\s+(\S+)$", line)
            if start:
                current, kind, size = start.groups(), None, None
                continue
            if current is None:
                continue
            if kind is None and line.startswith("CLASS "):
                kind = " ".join(line[len("CLASS "):].rstrip(";").split())
            elif size is None and line.startswith("SIZE "):
                match = re.match(r"^SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;$", line)
                if not match:
                    raise Unreadable(f"{path.name}: cannot read '{line}' of {current[1]}")
                size = (float(match[1]), float(match[2]))
            elif line == f"END {current[1]}":
                if size is None:
                    raise Unreadable(f"{path.name}: {current[0]} {current[1]} has no SIZE")
                if current[0] == "MACRO":
                    masters[current[1]] = Master(current[1], kind or "", *size)
                else:
                    sites[current[1]] = size
                current = None
    return masters, sites


def numbers(text):
    return [int(value) for value in re.findall(r"-?\d+", text)]


def read_def(path, sites):
    """Units, die outline, row boxes and the (name, master) pairs of the components."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} does not exist")
    text = re.sub(r"(?m)^\s*#.*$", "", path.read_text())

    # HEADER
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS or no DIEAREA")
    points = numbers(die[1])
    if len(points) < 4 or len(points) % 2:
        raise Unreadable(f"{path}: cannot read DIEAREA {die[1].strip()}")
    layout = Layout(int(units[1]), list(zip(points[0::2], points[1::2])))

    # ROWS
    for match in re.finditer(r"^\s*ROW\s+([^;]*);", text, re.M):
        fields = match[1].split()
        row = re.match(r"^(\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*$", " ".join(fields))
        if not row or row[2] not in sites:
            raise Unreadable(f"{path}: cannot read ROW {match[1].strip()}")
        site_width, site_height = (round(size * layout.units) for size in sites[row[2]])
        x, y, across, up, step_x, step_y = (int(row[index]) for index in (3, 4, 6, 7, 8, 9))
        layout.rows.append((x, y, x + (across - 1) * step_x + site_width, y + (up - 1) * step_y + site_height))

    # COMPONENTS
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for statement in section[2].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words[:8])}'")
        layout.components.append((words[1], words[2]))
    if len(layout.components) != int(section[1]):
        raise Unreadable(f"{path}: COMPONENTS states {section[1]}, {len(layout.components)} read")
    if not layout.components:
        raise Unreadable(f"{path}: no components")
    return layout


def masters_of(layout, masters):
    """The master of each component, failing on a name that no LEF defines."""
    missing = sorted({master for _, master in layout.components if master not in masters})
    if missing:
        raise Unreadable(f"no LEF defines {', '.join(missing[:10])}" + (f" and {len(missing) - 10} more" if len(missing) > 10 else ""))
    return [masters[master] for _, master in layout.components]
