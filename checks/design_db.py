import glob
import os
import sys


class ParseError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def area(self):
        return self.width * self.height


class Pin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.rects = []


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = ""
        self.x = None
        self.y = None
        self.orient = ""
        self.halo = None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = ""
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = ""
        self.x = None
        self.y = None


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_layers = {}
        self.blockages = []


def default_lef_files():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ParseError("FLOW_HOME is not set, so the kit's LEF files can't be found")
    folder = os.path.join(home, "platforms", "asap7", "lef")
    files = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        files.append(os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    files += sorted(glob.glob(os.path.join(folder, "fakeregfile_*.lef")))
    return files


def tokens_of(path):
    if not os.path.isfile(path):
        raise ParseError(path + " does not exist")
    with open(path, errors="replace") as handle:
        for line in handle:
            hash_at = line.find("#")
            if hash_at >= 0:
                line = line[:hash_at]
            for token in line.split():
                yield token


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        stream = tokens_of(path)
        for token in stream:
            if token == "PROPERTYDEFINITIONS":
                skip_to_end(stream, token)
            elif token == "SITE":
                name = next(stream)
                sites[name] = read_site(stream, name, path)
            elif token == "MACRO":
                name = next(stream)
                masters[name] = read_macro(stream, name, path)
    return masters, sites


def read_site(stream, name, path):
    size = None
    for token in stream:
        if token == "SIZE":
            width = float(next(stream))
            next(stream)
            size = (width, float(next(stream)))
        elif token == "END":
            if next(stream) == name:
                if size is None:
                    raise ParseError(f"{path}: site {name} has no SIZE")
                return size
    raise ParseError(f"{path}: site {name} has no END")


def read_macro(stream, name, path):
    master = Master(name)
    pin = None
    pin_name = ""
    layer = ""
    in_shapes = False
    for token in stream:
        if token in ("PORT", "OBS"):
            in_shapes = True
        elif token == "CLASS" and pin is None:
            master.kind = next(stream)
        elif token == "SIZE" and pin is None:
            master.width = float(next(stream))
            next(stream)
            master.height = float(next(stream))
        elif token == "PIN":
            pin_name = next(stream)
            pin = Pin()
            master.pins[pin_name] = pin
        elif token == "DIRECTION" and pin is not None:
            pin.direction = next(stream)
        elif token == "USE" and pin is not None:
            pin.use = next(stream)
        elif token == "LAYER":
            layer = next(stream)
        elif token == "RECT" and pin is not None and in_shapes:
            values = [next(stream) for _ in range(4)]
            if values[0] == "MASK":
                values = values[2:] + [next(stream), next(stream)]
            pin.rects.append((layer, *[float(value) for value in values]))
        elif token == "END":
            if in_shapes:
                in_shapes = False
                continue
            closing = next(stream)
            if pin is not None and closing == pin_name:
                pin = None
            elif closing == name:
                return master
            else:
                raise ParseError(f"{path}: macro {name}: END {closing} out of place")
    raise ParseError(f"{path}: macro {name} has no END")


def statements(stream, section):
    # yields the token lists of one DEF section, each from '-' to ';'
    current = None
    for token in stream:
        if token == "END":
            closing = next(stream)
            if closing != section:
                raise ParseError(f"END {closing} inside {section}")
            if current:
                raise ParseError(f"{section} ends inside a statement")
            return
        if current is None:
            if token != "-":
                raise ParseError(f"{section}: '{token}' where a statement should start")
            current = []
        elif token == ";":
            yield current
            current = None
        else:
            current.append(token)
    raise ParseError(f"the file ends inside {section}")


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    design = Design()
    stream = tokens_of(path)
    ended = False
    for token in stream:
        if token == "DESIGN":
            design.name = next(stream)
        elif token == "UNITS":
            words = [next(stream) for _ in range(3)]
            design.dbu = int(words[2])
        elif token == "DIEAREA":
            words = [next(stream) for _ in range(8)]
            design.die = tuple(int(words[index]) for index in (1, 2, 5, 6))
        elif token == "ROW":
            words = []
            for word in stream:
                if word == ";":
                    break
                words.append(word)
            if len(words) < 11 or words[5] != "DO" or words[7] != "BY" or words[9] != "STEP":
                raise ParseError("a ROW that is not 'name site x y orient DO n BY m STEP dx dy': " + " ".join(words))
            columns = int(words[6])
            lines = int(words[8])
            step = int(words[10])
            design.rows.append((int(words[2]), int(words[3]), columns, lines, step))
        elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "GROUPS",
                       "REGIONS", "NONDEFAULTRULES", "FILLS", "PROPERTYDEFINITIONS", "TRACKS", "GCELLGRID"):
            if token in ("TRACKS", "GCELLGRID"):
                continue
            if token == "PROPERTYDEFINITIONS":
                skip_to_end(stream, token)
                continue
            count = int(next(stream))
            if next(stream) != ";":
                raise ParseError(f"{token} count is not followed by ';'")
            found = 0
            for words in statements(stream, token):
                found += 1
                if token == "COMPONENTS":
                    read_component(design, words)
                elif token == "PINS":
                    read_port(design, words)
                elif token == "NETS":
                    read_net(design, words)
                elif token == "BLOCKAGES":
                    read_blockage(design, words)
            if found != count:
                raise ParseError(f"{token} announces {count} entries and holds {found}")
        elif token == "END":
            if next(stream) == "DESIGN":
                ended = True
                break
    if not ended:
        raise ParseError(path + " has no END DESIGN: the file is cut short")
    if not design.dbu or design.die is None:
        raise ParseError(path + " has no UNITS or DIEAREA")
    return design


def skip_to_end(stream, section):
    for token in stream:
        if token == "END" and next(stream) == section:
            return
    raise ParseError(f"the file ends inside {section}")


def read_component(design, words):
    component = Component(clean(words[0]), words[1])
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER", "FIRM"):
            component.status = word
            component.x = int(words[index + 2])
            component.y = int(words[index + 3])
            component.orient = words[index + 5]
            index += 6
            continue
        if word == "UNPLACED":
            component.status = word
        if word == "HALO":
            start = index + 2 if words[index + 1] == "SOFT" else index + 1
            component.halo = tuple(int(value) for value in words[start:start + 4])
        index += 1
    design.components[component.name] = component


def read_port(design, words):
    port = Port(clean(words[0]))
    index = 1
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "NET":
            port.net = clean(following)
        elif word == "DIRECTION":
            port.direction = following
        elif word == "USE":
            port.use = following
        elif word == "LAYER":
            port.layer = following
        elif word in ("PLACED", "FIXED", "COVER", "FIRM"):
            port.x = int(words[index + 2])
            port.y = int(words[index + 3])
        index += 1
    design.ports[port.name] = port


def read_net(design, words):
    name = clean(words[0])
    pins = []
    index = 1
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ParseError(f"net {name}: a connection that is not '( instance pin )'")
        pins.append((clean(words[index + 1]), clean(words[index + 2])))
        index += 4
    layers = set()
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(words):
            layers.add(words[index + 1])
        index += 1
    design.nets[name] = pins
    if layers:
        design.net_layers[name] = layers


def read_blockage(design, words):
    # keeps placement blockages as (soft, x_low, y_low, x_high, y_high)
    if words[0] != "PLACEMENT" or "RECT" not in words:
        return
    at = words.index("RECT")
    corners = [int(words[at + offset]) for offset in (2, 3, 6, 7)]
    design.blockages.append(("SOFT" in words, *corners))


def core_box(design, sites):
    # the core as OpenROAD takes it: the box around every row
    if not design.rows:
        raise ParseError("the DEF has no rows, so it has no core")
    row_height = None
    for size in sites.values():
        row_height = size[1] if row_height is None else min(row_height, size[1])
    if row_height is None:
        raise ParseError("no SITE in the LEF files gives the row height")
    height = round(row_height * design.dbu)
    x_low = min(row[0] for row in design.rows)
    y_low = min(row[1] for row in design.rows)
    x_high = max(row[0] + row[2] * row[4] for row in design.rows)
    y_high = max(row[1] + row[3] * height for row in design.rows)
    return x_low, y_low, x_high, y_high


def finish(name, failures):
    for failure in failures:
        print("fail: " + failure)
    if failures:
        print(f"FAIL {name}")
        sys.exit(1)
    print(f"PASS {name}")
    sys.exit(0)


def run(name, body):
    # runs a check's body; any error, such as a missing or damaged input, fails the check
    try:
        body()
    except SystemExit:
        raise
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}")
        print(f"FAIL {name}")
        sys.exit(1)
