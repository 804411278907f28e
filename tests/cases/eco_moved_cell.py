# ============================================================================
# eco_moved_cell.py : ECO block with one released cell moved by a site
# ============================================================================
# Input for the negative run of flow/eco_compare.py.

import os

import odb

eco_dir = os.environ["ECO_DIR"]
database = odb.dbDatabase.create()
odb.read_db(database, f"{eco_dir}/final.odb")
block = database.getChip().getBlock()
target = block.findInst(r"align.read_block\[220\]")
x, y = target.getLocation()
target.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
os.makedirs(f"{eco_dir}/tests", exist_ok=True)
odb.write_db(database, f"{eco_dir}/tests/moved_cell.odb")
print(f"moved {target.getName()} by one site")
