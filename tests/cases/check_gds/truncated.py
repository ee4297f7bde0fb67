# expect: does not read
import sys
from pathlib import Path

data = Path(sys.argv[1]).read_bytes()
Path(sys.argv[2]).write_bytes(data[:len(data) // 2])
