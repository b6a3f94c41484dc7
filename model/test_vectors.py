"""The vector file under tests/cases must match what the generator writes now."""

import os
import tempfile
import unittest
from contextlib import redirect_stdout
from io import StringIO

from model import make_vectors


class VectorFile(unittest.TestCase):

    def test_up_to_date(self):
        with tempfile.TemporaryDirectory() as folder:
            fresh = os.path.join(folder, "fp_cases.hex")
            with redirect_stdout(StringIO()):
                make_vectors.main([fresh])
            with open(fresh) as generated, open(make_vectors.DEFAULT_PATH) as checked_in:
                self.assertEqual(generated.read(), checked_in.read(),
                                 "regenerate with python3 -m model.make_vectors")


if __name__ == "__main__":
    unittest.main()
