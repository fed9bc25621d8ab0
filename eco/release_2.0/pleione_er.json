{
 "cells": 78775,
 "registers": 2638,
 "register_names_sha256": "a1987580533eb170d4779a98c05fae7bd5ac8f9741ab8ceab457c5404942b8ba",
 "placement_sha256": "572b9f22c6f85690ef50cb2c88fec2b00bb883d45b0a2315da2632c04c1ee1ce"
}
