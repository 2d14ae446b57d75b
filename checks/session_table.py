import csv
from collections import defaultdict


class CheckError(Exception):
    pass


class Session:
    def __init__(self, path):
        self.path = path
        self.mode = None
        self.corner = None
        self.worst = {}
        self.tns = {}
        self.cross = defaultdict(list)
        self.unannotated = []
        self.entries = defaultdict(list)
        self.sinks = []
        complete = False
        try:
            rows = list(csv.reader(open(path), delimiter="\t"))
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for number, row in enumerate(rows, 1):
            try:
                kind = row[0]
                if kind == "session":
                    self.mode, self.corner = row[1], row[2]
                elif kind == "worst":
                    self.worst[row[1]] = None if row[2] == "none" else (float(row[2]), row[3], row[4])
                elif kind == "tns":
                    self.tns[row[1]] = float(row[2])
                elif kind == "cross":
                    bank, direction, check = row[1:4]
                    if row[4] != "none":
                        self.cross[bank, direction, check].append((float(row[4]), row[5], row[6], row[7]))
                    else:
                        self.cross[bank, direction, check]
                elif kind == "unannotated":
                    self.unannotated.append(row[1])
                elif kind == "entry":
                    self.entries[row[1]].append((row[2], float(row[3]), float(row[4]), float(row[5])))
                elif kind == "sink":
                    level, clocks, pin, memory, port = row[1:6]
                    early = None if row[6] == "none" else float(row[6])
                    late = None if row[7] == "none" else float(row[7])
                    self.sinks.append((level, clocks, pin, memory == "1", port == "1", early, late))
                elif kind == "end":
                    complete = True
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: cannot read the line {chr(9).join(row)!r}")
        if not complete or self.mode is None:
            raise CheckError(f"{path} is incomplete; the timing session stopped early")

    @property
    def name(self):
        return f"{self.mode} {self.corner}"
