# ==============================================================================
# database_cells.py   Instance names and masters of a database
# ==============================================================================
"""Run as: openroad -python -exit database_cells.py (ODB and OUTPUT in the
environment)."""

import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
with open(os.environ["OUTPUT"], "w") as out:
    for inst in db.getChip().getBlock().getInsts():
        out.write(f"{inst.getName()}\t{inst.getMaster().getName()}\n")
