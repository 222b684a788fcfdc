"""Model self-test entry"""

import sys

from .selftest import main

sys.exit(main())
