"""Portolan-PRC reference model."""
