# ---------------------------------------------------------------
# netlist.py : cell areas and counts of a hierarchical netlist
# ---------------------------------------------------------------
import re
from dataclasses import dataclass, field

CELL_RE = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
AREA_RE = re.compile(r'^\s*area\s*:\s*([\d.eE+-]+)')
FLOP_RE = re.compile(r'^\s*(ff|latch)\s*\(')
MODULE_RE = re.compile(r'^\s*module\s+(\\\S+|[\w$]+)')
INSTANCE_RE = re.compile(r'^\s+(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(')


@dataclass
class LibraryCell:
    area: float = 0.0
    sequential: bool = False
    macro: bool = False
    scan_area: float = 0.0


@dataclass
class Totals:
    cells: int = 0
    flops: int = 0
    area: float = 0.0
    scan_area: float = 0.0
    macros: int = 0
    macro_area: float = 0.0

    def add(self, other, count=1):
        self.cells += other.cells * count
        self.flops += other.flops * count
        self.area += other.area * count
        self.scan_area += other.scan_area * count
        self.macros += other.macros * count
        self.macro_area += other.macro_area * count


def read_liberty(paths):
    """Area and kind of every cell in the given Liberty files."""
    cells = {}
    for path in paths:
        is_macro_library = 'stdcell' not in path
        current = None
        with open(path) as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    current = cells.setdefault(match.group(1), LibraryCell(macro=is_macro_library))
                    continue
                if current is None:
                    continue
                match = AREA_RE.match(line)
                if match and current.area == 0.0:
                    current.area = float(match.group(1))
                elif FLOP_RE.match(line):
                    current.sequential = True

    # Area after scan insertion: each flop as its scan twin (sg13g2_dfrbpq_1
    # becomes sg13g2_sdfrbpq_1). The resets of the RTL are synchronous, so
    # the flop's own reset pin is tied high, and the floorplan gives every
    # tied pin a tie cell of its own.
    tie = cells.get('sg13g2_tiehi')
    for name, cell in cells.items():
        twin = cells.get(name.replace('sg13g2_', 'sg13g2_s', 1)) if cell.sequential else None
        cell.scan_area = twin.area if twin is not None and twin.sequential else cell.area
        if tie is not None and cell.sequential and 'dfrbp' in name:
            cell.scan_area += tie.area
    return cells


def read_modules(path):
    """Instances of each module: {module: [(master, instance)]}."""
    modules = {}
    current = None
    with open(path) as text:
        for line in text:
            match = MODULE_RE.match(line)
            if match:
                current = modules.setdefault(match.group(1), [])
                continue
            if line.strip() == 'endmodule':
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
                current.append((match.group(1), match.group(2).strip()))
    return modules


class Netlist:
    def __init__(self, path, library):
        self.modules = read_modules(path)
        self.library = library
        self.cache = {}
        self.unknown = set()

    def totals(self, module):
        """Cells, flip-flops and area below one module, macros apart."""
        if module in self.cache:
            return self.cache[module]
        result = Totals()
        for master, _ in self.modules.get(module, []):
            result.add(self.master_totals(master))
        self.cache[module] = result
        return result

    def master_totals(self, master):
        if master in self.modules:
            return self.totals(master)
        cell = self.library.get(master)
        result = Totals()
        if cell is None:
            self.unknown.add(master)
        elif cell.macro:
            result.macros = 1
            result.macro_area = cell.area
        else:
            result.cells = 1
            result.flops = int(cell.sequential)
            result.area = cell.area
            result.scan_area = cell.scan_area
        return result

    def children(self, module):
        """Each instance of the module with its own totals."""
        return [(instance, master, self.master_totals(master))
                for master, instance in self.modules.get(module, [])]
