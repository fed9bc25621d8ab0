{
 "cells": 76280,
 "registers": 3251,
 "register_names_sha256": "4b9b7df1855a49a2bb5c42c5cd16a9ae37377b6d92b5552920f2183516b0ead9",
 "placement_sha256": "b287ef1d3adfb04c5c00927836393366977dfffe89a02d1622b0d8ae5cccba66"
}
