"""Dunedin-SPS reference model and vector generator"""
